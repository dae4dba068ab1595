# Mode-switch, unknown-output and scan shift tests

include tools/sim.mk

OWNTESTS_BUILD ?= build/owntests
OWNTESTS_TIMEOUT = 600
SEED ?= 1

# The gate-level runs take the routed, scan-stitched netlist. The top
# Makefile's NETLIST is the synthesized one, so only a NETLIST given on the
# command line is used here.
GATE_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(or $(BUILD),build)/layout/final.v)

# A netlist run gives its own file list and MODE_SWITCH_DEFINES=LDB_NETLIST.
MODE_SWITCH_LIST ?= tests/mode_switch/mode_switch.f
MODE_SWITCH_DEFINES ?=
MODE_SWITCH_DESIGN ?=
MODE_SWITCH_LOG ?= $(OWNTESTS_BUILD)/mode_switch.log

XCHECK_LIST ?= tests/xcheck/xcheck.f

.PHONY: mode-switch mode-switch-netlist xcheck

mode-switch:
	mkdir -p $(OWNTESTS_BUILD)
	timeout $(OWNTESTS_TIMEOUT) $(call sim_run,$(MODE_SWITCH_LIST),ldb_mode_switch_tb,$(SEED),$(foreach name,$(MODE_SWITCH_DEFINES),$(call sim_define,$(name))) $(MODE_SWITCH_DESIGN)) \
	  > $(MODE_SWITCH_LOG) 2>&1 || { tail -n 40 $(MODE_SWITCH_LOG); exit 1; }
	grep -e '^mode_switch' -e '^cases:' $(MODE_SWITCH_LOG)
	grep -q '^mode_switch PASSED' $(MODE_SWITCH_LOG)

# The netlist runs with zero delay, like the RTL, so it shows the switch's
# logic after synthesis and scan stitching but no clock tree delays.
mode-switch-netlist:
	test -f $(GATE_NETLIST)
	$(MAKE) -f mk/owntests.mk mode-switch \
	  MODE_SWITCH_LIST=tests/mode_switch/mode_switch_netlist.f MODE_SWITCH_DEFINES=LDB_NETLIST \
	  MODE_SWITCH_DESIGN=$(GATE_NETLIST) MODE_SWITCH_LOG=$(OWNTESTS_BUILD)/mode_switch_netlist.log

# A run from a random start state cannot show X, so it checks the values
# that the reset gives instead.
XCHECK_RUNS = xcheck-mode-a xcheck-mode-b xcheck-random-a xcheck-random-b
xcheck_words_mode-a =
xcheck_words_mode-b = +mode_b
xcheck_words_random-a = +random_start $(call sim_random_start,$(SEED),hazelnut_ldb)
xcheck_words_random-b = +mode_b +random_start $(call sim_random_start,$(SEED),hazelnut_ldb)

.PHONY: $(XCHECK_RUNS)

xcheck: $(XCHECK_RUNS)

$(XCHECK_RUNS): xcheck-%:
	mkdir -p $(OWNTESTS_BUILD)
	timeout $(OWNTESTS_TIMEOUT) $(call sim_run,$(XCHECK_LIST),ldb_xcheck_tb,$(SEED),$(xcheck_words_$*)) \
	  > $(OWNTESTS_BUILD)/$@.log 2>&1 || { tail -n 40 $(OWNTESTS_BUILD)/$@.log; exit 1; }
	grep -e '^xcheck' -e '^outputs:' $(OWNTESTS_BUILD)/$@.log
	grep -q '^xcheck PASSED' $(OWNTESTS_BUILD)/$@.log

# The chain map is traced from the netlist, so the test follows any restitch.
SCAN_SHIFT_BUILD = $(OWNTESTS_BUILD)/scan_shift
SCAN_SHIFT_MAP = $(SCAN_SHIFT_BUILD)/ldb_scan_chain_map.sv
SCAN_SHIFT_LOG = $(SCAN_SHIFT_BUILD)/scan_shift.log

.PHONY: scan-shift

scan-shift:
	test -f $(GATE_NETLIST)
	mkdir -p $(SCAN_SHIFT_BUILD)
	python3 tests/scan_shift/scan_chains.py $(GATE_NETLIST) --report $(SCAN_SHIFT_BUILD)/chains.txt --map $(SCAN_SHIFT_MAP)
	timeout $(OWNTESTS_TIMEOUT) $(call sim_run,tests/scan_shift/scan_shift.f,ldb_scan_shift_tb,$(SEED),$(GATE_NETLIST) $(SCAN_SHIFT_MAP)) \
	  > $(SCAN_SHIFT_LOG) 2>&1 || { tail -n 40 $(SCAN_SHIFT_LOG); exit 1; }
	grep '^scan_' $(SCAN_SHIFT_LOG)
	grep -q '^scan_shift PASSED' $(SCAN_SHIFT_LOG)
