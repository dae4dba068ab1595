# Duty-cycle distortion of the clock branches by stage

# The breakdown reads the database as it stands and never rebuilds it, like
# the views. Only mode_a and mode_b carry clk_core.
DUTY_MODES := mode_a mode_b

# $(call duty_breakdown,database,parasitics,tag)
define duty_breakdown
	@mkdir -p $(REPORT_DIR)
	@test -f $(1) || { echo "duty: no database $(1)"; exit 1; }
	@for mode in $(DUTY_MODES); do for corner in slow fast; do \
	  log=$(REPORT_DIR)/duty_$(3)_$${mode}_$$corner.log; \
	  DB=$(1) MODE=$$mode CORNER=$$corner PARASITICS=$(2) \
	    $(call run_pnr,scripts/duty_breakdown.tcl,$$log) || { tail -5 $$log; exit 1; }; \
	  grep -h "^duty" $$log || exit 1; \
	done; done
endef

.PHONY: duty-breakdown duty-breakdown-cts
duty-breakdown:
	$(call duty_breakdown,$(ECO),extracted,route)
duty-breakdown-cts:
	$(call duty_breakdown,$(CTS),placement,cts)
