# Mode-switch, unknown-output and scan shift tests, zero-delay and timed

include tools/sim.mk

OWNTESTS_BUILD ?= $(or $(BUILD),build)/owntests
OWNTESTS_TIMEOUT = 600
SEED ?= 1

# The gate-level runs take the routed, scan-stitched netlist. The top
# Makefile's NETLIST is the synthesized one, so only a NETLIST given on the
# command line is used here.
GATE_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(or $(BUILD),build)/layout/final.v)

# A netlist run gives its own file list and MODE_SWITCH_DEFINES=LDB_NETLIST.
MODE_SWITCH_LIST ?= tests/mode_switch/mode_switch.f
MODE_SWITCH_NETLIST_LIST ?= tests/mode_switch/mode_switch_netlist.f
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
	  MODE_SWITCH_LIST=$(MODE_SWITCH_NETLIST_LIST) MODE_SWITCH_DEFINES=LDB_NETLIST \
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

# Timed runs
# The delays come from the routed database, one corner to a router session.
# The netlist is written from the same database, so every SDF entry finds
# its instance. Each run checks the annotation and the timing-check table
# after the testbench's own checks.
ifndef run_pnr
include tools/tools.mk
endif

TOP ?= hazelnut_ldb
TIMED_DB ?= $(or $(BUILD),build)/layout/6_eco.odb
TIMED_BUILD = $(OWNTESTS_BUILD)/timed
TIMED_CORNERS = slow fast
TIMED_TIMEOUT = 3600
TIMED_CHECK = $(sim_timed_check) --macro RM_IHPSG13_2P_512x32_c2_bm_bist:2

# The database is read, never made here: the stamp holds its hash and the
# script's, and changes only when they do.
$(TIMED_BUILD)/%/inputs.sha: FORCE
	test -f $(TIMED_DB)
	mkdir -p $(@D)
	sha256sum $(TIMED_DB) flow/write_sdf.tcl flow/cut_resistance.tcl > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TIMED_BUILD)/%/$(TOP).sdf: $(TIMED_BUILD)/%/inputs.sha
	@test -n "$(RCX_RULES)" -a -n "$(LIB_$(shell echo $* | tr a-z A-Z))" \
	  || { echo "sdf: no kit files for corner $*; run from the top Makefile"; exit 1; }
	rm -f $@ $(@D)/$(TOP).v
	CORNER=$* DB=$(TIMED_DB) SDF=$@ NETLIST=$(@D)/$(TOP).v \
	  $(call run_pnr,flow/write_sdf.tcl,$(@D)/write_sdf.log) || { tail -n 20 $(@D)/write_sdf.log; exit 1; }
	grep '^sdf:' $(@D)/write_sdf.log
	test -s $@ -a -s $(@D)/$(TOP).v

# The mode switch holds scan_en low, so the scan mux passes D and the checks
# on the scan input say nothing. They are taken out of the SDF it reads.
$(TIMED_BUILD)/%/$(TOP)_functional.sdf: $(TIMED_BUILD)/%/$(TOP).sdf
	grep -v -E '^ *\((SETUP|HOLD|SETUPHOLD) \((posedge|negedge) SCD\)' $< > $@

.PRECIOUS: $(TIMED_BUILD)/%/inputs.sha $(TIMED_BUILD)/%/$(TOP).sdf $(TIMED_BUILD)/%/$(TOP)_functional.sdf

MODE_SWITCH_TIMED_RUNS = $(addprefix mode-switch-timed-,$(TIMED_CORNERS))
SCAN_SHIFT_TIMED_RUNS = $(addprefix scan-shift-timed-,$(TIMED_CORNERS))

.PHONY: mode-switch-timed scan-shift-timed $(MODE_SWITCH_TIMED_RUNS) $(SCAN_SHIFT_TIMED_RUNS)

mode-switch-timed: $(MODE_SWITCH_TIMED_RUNS)
scan-shift-timed: $(SCAN_SHIFT_TIMED_RUNS)

# Mode switch on the timed netlist. The clk_core checks run at register clock
# pins, one behind every leaf of the tree. Violations before 10 ns come from
# the trees leaving X, and those on the first stage of a synchronizer are
# expected. So are those on the cells of the clk_core tree while the core is
# in reset, because the reset reaches them with the reset tree's skew, and
# those on the status's sts_err, sts_lock and lock synchronizer flops while their reset holds
# them.
$(MODE_SWITCH_TIMED_RUNS): mode-switch-timed-%: $(TIMED_BUILD)/%/$(TOP)_functional.sdf
	mkdir -p $(TIMED_BUILD)/$*/mode_switch
	rm -f $(TIMED_BUILD)/$*/mode_switch/violations.tsv $(TIMED_BUILD)/$*/mode_switch/reset_windows.txt \
	  $(TIMED_BUILD)/$*/mode_switch/status_windows.txt
	python3 tests/mode_switch/core_clock_pins.py $(TIMED_BUILD)/$*/$(TOP).v \
	  --report $(TIMED_BUILD)/$*/mode_switch/core_clock_pins.txt --map $(TIMED_BUILD)/$*/mode_switch/ldb_core_clock_pins.sv \
	  --cells $(TIMED_BUILD)/$*/mode_switch/core_cells.txt
	timeout $(TIMED_TIMEOUT) $(call sim_run_timed,tests/mode_switch/mode_switch_timed.f,ldb_mode_switch_tb,$(SEED),$<,$*, \
	  $(TIMED_BUILD)/$*/mode_switch/violations.tsv,$(call sim_define,LDB_NETLIST) $(call sim_define,LDB_CORE_PINS) \
	  +reset_windows=$(TIMED_BUILD)/$*/mode_switch/reset_windows.txt \
	  +status_windows=$(TIMED_BUILD)/$*/mode_switch/status_windows.txt \
	  $(TIMED_BUILD)/$*/$(TOP).v $(TIMED_BUILD)/$*/mode_switch/ldb_core_clock_pins.sv) \
	  > $(TIMED_BUILD)/$*/mode_switch/mode_switch.log 2>&1 || { tail -n 40 $(TIMED_BUILD)/$*/mode_switch/mode_switch.log; exit 1; }
	grep -e '^mode_switch' -e '^cases:' $(TIMED_BUILD)/$*/mode_switch/mode_switch.log
	grep -q '^mode_switch PASSED' $(TIMED_BUILD)/$*/mode_switch/mode_switch.log
	$(TIMED_CHECK) --log $(TIMED_BUILD)/$*/mode_switch/mode_switch.log --sdf $< \
	  --violations $(TIMED_BUILD)/$*/mode_switch/violations.tsv --after 10 --expect '*.stage1$$*' \
	  --windows $(TIMED_BUILD)/$*/mode_switch/reset_windows.txt --window-cells $(TIMED_BUILD)/$*/mode_switch/core_cells.txt \
	  --windows $(TIMED_BUILD)/$*/mode_switch/status_windows.txt --window-cells tests/mode_switch/status_cells.txt

# Scan shift and unload on the timed netlist, with every violation after the
# trees leave X counted.
$(SCAN_SHIFT_TIMED_RUNS): scan-shift-timed-%: $(TIMED_BUILD)/%/$(TOP).sdf
	mkdir -p $(TIMED_BUILD)/$*/scan_shift
	rm -f $(TIMED_BUILD)/$*/scan_shift/violations.tsv
	python3 tests/scan_shift/scan_chains.py $(TIMED_BUILD)/$*/$(TOP).v \
	  --report $(TIMED_BUILD)/$*/scan_shift/chains.txt --map $(TIMED_BUILD)/$*/scan_shift/ldb_scan_chain_map.sv
	timeout $(TIMED_TIMEOUT) $(call sim_run_timed,tests/scan_shift/scan_shift.f,ldb_scan_shift_tb,$(SEED),$<,$*, \
	  $(TIMED_BUILD)/$*/scan_shift/violations.tsv,$(TIMED_BUILD)/$*/$(TOP).v $(TIMED_BUILD)/$*/scan_shift/ldb_scan_chain_map.sv) \
	  > $(TIMED_BUILD)/$*/scan_shift/scan_shift.log 2>&1 || { tail -n 40 $(TIMED_BUILD)/$*/scan_shift/scan_shift.log; exit 1; }
	grep '^scan_' $(TIMED_BUILD)/$*/scan_shift/scan_shift.log
	grep -q '^scan_shift PASSED' $(TIMED_BUILD)/$*/scan_shift/scan_shift.log
	$(TIMED_CHECK) --log $(TIMED_BUILD)/$*/scan_shift/scan_shift.log --sdf $< \
	  --violations $(TIMED_BUILD)/$*/scan_shift/violations.tsv --after 10

FORCE:
