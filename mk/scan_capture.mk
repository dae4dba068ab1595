# Timed scan capture test

ifndef TIMED_BUILD
$(error mk/scan_capture.mk needs the timed runs' settings of mk/owntests.mk, included first)
endif

# scan_en falls this many ns after the last shift edge at the clk_tst pin in
# the timed run. By default it falls at the latest point of its budget: 10 ns
# after the mean clk_tst arrival at the registers, which the capture view of
# the same corner gives. The zero-delay reference always uses 10 ns.
SCAN_EN_DROP_NS ?=
VIEWS_DIR ?= $(BUILD)/views
SCAN_CAPTURE_ARRIVAL = $(VIEWS_DIR)/lib/$(TOP)_capture_$*.arrival
SCAN_CAPTURE_NAME ?= scan_capture
SCAN_CAPTURE_DIR = $(TIMED_BUILD)/$*/$(SCAN_CAPTURE_NAME)
SCAN_CAPTURE_DESIGN = $(TIMED_BUILD)/$*/$(TOP).v $(SCAN_CAPTURE_DIR)/ldb_scan_chain_map.sv

SCAN_CAPTURE_TIMED_RUNS = $(addprefix scan-capture-timed-,$(TIMED_CORNERS))

.PHONY: scan-capture-timed $(SCAN_CAPTURE_TIMED_RUNS)

scan-capture-timed: $(SCAN_CAPTURE_TIMED_RUNS)

# The reference is the same netlist without delays and the same seed. The
# timed run counts every violation after the trees leave X, and reads the
# full SDF, because scan_en moves here and the checks on the scan inputs
# apply.
$(SCAN_CAPTURE_TIMED_RUNS): scan-capture-timed-%: $(TIMED_BUILD)/%/$(TOP).sdf $(VIEWS_DIR)/lib/$(TOP)_capture_%.lib
	mkdir -p $(SCAN_CAPTURE_DIR)
	rm -f $(addprefix $(SCAN_CAPTURE_DIR)/,reference.txt reference.log scan_capture.log violations.tsv)
	python3 tests/scan_shift/scan_chains.py $(TIMED_BUILD)/$*/$(TOP).v --gates --scope ldb_scan_capture_tb.dut \
	  --report $(SCAN_CAPTURE_DIR)/chains.txt --map $(SCAN_CAPTURE_DIR)/ldb_scan_chain_map.sv

	timeout $(OWNTESTS_TIMEOUT) $(call sim_run,tests/scan_capture/scan_capture.f,ldb_scan_capture_tb,$(SEED), \
	  +seed=$(SEED) +reference=$(SCAN_CAPTURE_DIR)/reference.txt $(SCAN_CAPTURE_DESIGN)) \
	  > $(SCAN_CAPTURE_DIR)/reference.log 2>&1 || { tail -n 40 $(SCAN_CAPTURE_DIR)/reference.log; exit 1; }
	grep '^scan_capture' $(SCAN_CAPTURE_DIR)/reference.log
	grep -q '^scan_capture PASSED' $(SCAN_CAPTURE_DIR)/reference.log

	arrival=$$(awk '$$1 == "clk_tst" { print $$2 }' $(SCAN_CAPTURE_ARRIVAL)); \
	  test -n "$$arrival" || { echo "scan_capture: no clk_tst arrival in $(SCAN_CAPTURE_ARRIVAL)"; exit 1; }; \
	  drop=$(or $(SCAN_EN_DROP_NS),$$(awk -v arrival=$$arrival 'BEGIN { printf "%.3f", 10.0 + arrival }')); \
	  echo "scan_capture: scan_en falls $$drop ns after the rising edge at the clk_tst pin (mean arrival $$arrival ns)"; \
	  timeout $(TIMED_TIMEOUT) $(call sim_run_timed,tests/scan_capture/scan_capture.f,ldb_scan_capture_tb,$(SEED),$<,$*, \
	  $(SCAN_CAPTURE_DIR)/violations.tsv,+seed=$(SEED) +expected=$(SCAN_CAPTURE_DIR)/reference.txt \
	  +scan_en_drop=$$drop $(SCAN_CAPTURE_DESIGN)) \
	  > $(SCAN_CAPTURE_DIR)/scan_capture.log 2>&1 || { tail -n 40 $(SCAN_CAPTURE_DIR)/scan_capture.log; exit 1; }
	grep '^scan_capture' $(SCAN_CAPTURE_DIR)/scan_capture.log
	grep -q '^scan_capture PASSED' $(SCAN_CAPTURE_DIR)/scan_capture.log
	$(TIMED_CHECK) --log $(SCAN_CAPTURE_DIR)/scan_capture.log --sdf $< \
	  --violations $(SCAN_CAPTURE_DIR)/violations.tsv --after 10
