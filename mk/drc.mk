# The kit's extra DRC rules on the final layout, in a run of their own. The
# sign-off configuration leaves them out (they run on one core for over an
# hour on this die), so this target runs a copy of it with them switched on.

DRC_EXTRA_DIR = $(BUILD)/drc_extra

.PHONY: drc-extra
drc-extra:
	@mkdir -p $(DRC_EXTRA_DIR)
	sed -e 's/^extra_rules = false/extra_rules = true/' signoff/$(TOP).toml > $(DRC_EXTRA_DIR)/$(TOP).toml
	grep -q '^extra_rules = true' $(DRC_EXTRA_DIR)/$(TOP).toml
	signoff run $(DRC_EXTRA_DIR)/$(TOP).toml -D build=$(BUILD) --only drc -j $(THREADS) --out $(DRC_EXTRA_DIR)/signoff
