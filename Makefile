# Hazelnut-LDB: synthesis and layout of hazelnut_ldb

TOP := hazelnut_ldb
BUILD ?= build
# Every layout stage runs on this many threads. The placer and router give
# their results for a thread count, so a rebuild repeats only at the same one.
THREADS := 8
EQUIV_BUDGET_S ?= 1800
export TOP THREADS

include tools/tools.mk

# tests and CI
include $(wildcard mk/*.mk)

# kit
# Cells come from the flow's copy of the kit, which is the one sign-off reads,
# and the SRAM from the kit itself.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
export LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIB_SLOW := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIB_FAST := $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_TYP := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_LIB_TYP := $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
# The platform's RC settings, with the cut layers set from the technology LEF
export PLATFORM_RC := $(PLATFORM)/setRC.tcl
export RC_FILE := flow/rc.tcl
export RCX_RULES := $(PLATFORM)/IHP_rcx_patterns.rules
KIT_FILES := $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(LIB_SLOW) $(SRAM_LIB_SLOW)
LAYOUT_KIT_FILES := $(KIT_FILES) $(LIB_FAST) $(SRAM_LIB_FAST) $(PLATFORM_RC) $(RC_FILE) flow/cut_resistance.tcl
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(KIT)/sg13g2_sram/gds/$(SRAM).gds
LAYER_MAP := $(PLATFORM)/sg13g2.map

# design
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES
MODES := mode_a mode_b shift capture
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SDC_FILES := $(filter-out %_mode_b.sdc %_shift.sdc %_capture.sdc,$(SDC_FILES))
export SIGNOFF_SDC_DIR := /opt/signoff
export SYNTH_SDC := constraints/$(TOP)_mode_a.sdc
export FLOW_SDC := constraints/$(TOP)_mode_a.sdc

# outputs
export SYNTH_DIR := $(BUILD)/synth
export LAYOUT_DIR := $(BUILD)/layout
export REPORT_DIR := $(LAYOUT_DIR)/reports
STAMPS := $(BUILD)/stamps
NETLIST := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN := $(LAYOUT_DIR)/1_floorplan.odb
PLACED := $(LAYOUT_DIR)/2_place.odb
PLACED_DEF := $(LAYOUT_DIR)/2_place.def
CTS := $(LAYOUT_DIR)/3_cts.odb
GROUTE := $(LAYOUT_DIR)/4_groute.odb
ROUTED := $(LAYOUT_DIR)/5_route.odb
ECO := $(LAYOUT_DIR)/6_eco.odb
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds
FINAL_NETLIST := $(LAYOUT_DIR)/final.v

# The ECO rounds run in these modes, in order, on the routed database, so
# that the last hold repair covers every timed mode. The last round sees the
# earlier rounds' buffers on their routed wires (route_03: one of them drove
# 324.5 fF at sign-off against the 300 fF limit).
ECO_MODES ?= mode_a shift capture mode_b mode_a

.PHONY: all synth floorplan place cts groute route eco final timing pictures \
  check-floorplan check-clocks check-layout signoff equiv early ci clean
all: final timing pictures

# A stage reruns only when the contents of its inputs change. Each stamp holds
# the hashes of one stage's inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

REPORT_FILES := flow/report_timing.tcl $(SDC_FILES)

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(FLOW_SDC_FILES) $(KIT_FILES))

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/settings.tcl flow/checks.tcl flow/floorplan.tcl \
	  flow/scan_swap.tcl flow/macros.tcl flow/hub.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_SDC_FILES) $(KIT_FILES))

$(STAMPS)/place.sha: $(FLOORPLAN) FORCE
	$(call stamp,$(FLOORPLAN) flow/settings.tcl flow/checks.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
	  flow/scan_enable_hold.tcl flow/tie_groups.tcl flow/clock_tree.tcl \
	  $(PRE_GLOBAL_PLACE_TCL) $(REPORT_FILES) $(LAYOUT_KIT_FILES))

$(STAMPS)/cts.sha: $(PLACED) FORCE
	$(call stamp,$(PLACED) flow/settings.tcl flow/checks.tcl flow/libraries.tcl flow/cts.tcl flow/clock_tree.tcl flow/spares.tcl \
	  flow/scan_enable.tcl flow/repair.tcl flow/scan_enable_hold.tcl $(REPAIR_TCL) $(REPORT_FILES) $(LAYOUT_KIT_FILES) \
	  $(LIB_TYP) $(SRAM_LIB_TYP))

$(STAMPS)/groute.sha: $(CTS) FORCE
	$(call stamp,$(CTS) flow/settings.tcl flow/checks.tcl flow/libraries.tcl flow/global_route.tcl \
	  flow/global_route_settings.tcl flow/repair.tcl flow/scan_enable_hold.tcl $(REPAIR_TCL) $(REPORT_FILES) \
	  $(LAYOUT_KIT_FILES))

$(STAMPS)/route.sha: $(GROUTE) FORCE
	$(call stamp,$(GROUTE) flow/settings.tcl flow/checks.tcl flow/libraries.tcl flow/route.tcl \
	  flow/global_route_settings.tcl $(REPORT_FILES) $(LAYOUT_KIT_FILES) $(RCX_RULES))

$(STAMPS)/eco.sha: $(ROUTED) FORCE
	@echo "$(ECO_MODES)" > $(STAMPS)/eco_modes.txt
	$(call stamp,$(ROUTED) $(STAMPS)/eco_modes.txt flow/settings.tcl flow/checks.tcl flow/libraries.tcl \
	  flow/eco.tcl flow/eco_clock.tcl flow/eco_route.tcl flow/eco_opens.tcl flow/split_nets.tcl flow/clock_tree.tcl flow/scan_enable_hold.tcl flow/global_route_settings.tcl \
	  $(REPAIR_TCL) \
	  $(REPORT_FILES) $(LAYOUT_KIT_FILES) $(RCX_RULES))

# synthesis
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(call run_synth,$(SYNTH_DIR)/synth.log) || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep "cell count" $(SYNTH_DIR)/synth.log

# layout stages
floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(STAMPS)/floorplan.sha
	@mkdir -p $(REPORT_DIR)
	$(call run_pnr,flow/floorplan.tcl,$(LAYOUT_DIR)/1_floorplan.log) || (tail -20 $(LAYOUT_DIR)/1_floorplan.log; exit 1)

place: $(PLACED)
$(PLACED): $(STAMPS)/place.sha
	$(call run_pnr,flow/place.tcl,$(LAYOUT_DIR)/2_place.log) || (tail -20 $(LAYOUT_DIR)/2_place.log; exit 1)
	$(call report_modes,2_place,placement,)
$(PLACED_DEF): $(PLACED)

# Repair passes after a stage: everything in the flow's mode first, then only
# added and larger cells in shift, capture, mode_b and mode_a again.
# $(call repair_passes,first database,stage,extra settings)
define repair_passes
	@in=$(1); for pass in first:mode_a:2 again:shift:3 again:capture:4 again:mode_b:5 again:mode_a:6; do \
	  kind=$${pass%%:*}; rest=$${pass#*:}; mode=$${rest%%:*}; step=$${rest#*:}; \
	  out=$(2)_$${step}_$$mode; test $$step = 6 && out=$(2); \
	  echo "repair $(2): $$kind pass in $$mode"; \
	  $(3) PASS=$$kind MODE=$$mode STAGE=$(2) STAGE_IN=$$in STAGE_OUT=$$out \
	    $(call run_pnr,flow/repair.tcl,$(LAYOUT_DIR)/$$out.log) || { tail -20 $(LAYOUT_DIR)/$$out.log; exit 1; }; \
	  grep -h "^worst slack\|^tns" $(LAYOUT_DIR)/$$out.log; \
	  in=$$out; \
	done
endef

# Timing of a stage in every mode at both corners: $(call report_modes,stage,parasitics,clocks built)
define report_modes
	@for mode in $(MODES); do \
	  MODE=$$mode STAGE=$(1) PARASITICS=$(2) $(if $(3),CLOCKS_BUILT=1) \
	    $(call run_pnr,flow/report_timing.tcl,$(REPORT_DIR)/$(1)_$$mode.log) \
	    || { tail -20 $(REPORT_DIR)/$(1)_$$mode.log; exit 1; }; \
	done
	@cat $(foreach mode,$(MODES),$(REPORT_DIR)/$(1)_$(mode).txt) > $(REPORT_DIR)/timing_$(1).txt
	@cat $(REPORT_DIR)/timing_$(1).txt
endef

# The clock trees, then the scan_en network, then the repairs
cts: $(CTS)
$(CTS): $(STAMPS)/cts.sha
	$(call run_pnr,flow/cts.tcl,$(LAYOUT_DIR)/3_1_cts.log) || (tail -20 $(LAYOUT_DIR)/3_1_cts.log; exit 1)
	$(call run_pnr,flow/scan_enable.tcl,$(LAYOUT_DIR)/3_2_scan_enable.log) || (tail -20 $(LAYOUT_DIR)/3_2_scan_enable.log; exit 1)
	@grep -h "^scan_enable:" $(LAYOUT_DIR)/3_2_scan_enable.log | tail -3
	$(call repair_passes,3_2_scan_enable,3_cts)
	$(call report_modes,3_cts,placement,built)

groute: $(GROUTE)
$(GROUTE): $(STAMPS)/groute.sha
	$(call run_pnr,flow/global_route.tcl,$(LAYOUT_DIR)/4_1_groute.log) || (tail -20 $(LAYOUT_DIR)/4_1_groute.log; exit 1)
	@grep -h "overflow\|GRT-0096\|GRT-0119" $(LAYOUT_DIR)/4_1_groute.log | tail -5
	$(call repair_passes,4_1_groute,4_groute,ROUTED=1)
	$(call report_modes,4_groute,global_route,built)

route: $(ROUTED)
$(ROUTED): $(STAMPS)/route.sha
	$(call run_pnr,flow/route.tcl,$(LAYOUT_DIR)/5_route.log) || (tail -20 $(LAYOUT_DIR)/5_route.log; exit 1)
	$(call report_modes,5_route,extracted,built)

# ECO rounds on the routed database: the hub's delay chains first, then one
# repair round for each mode in ECO_MODES, and last the nets that extraction
# reads as open routed again
eco: $(ECO)
$(ECO): $(STAMPS)/eco.sha
	MODE=shift STAGE_IN=5_route STAGE_OUT=6_0_clock \
	  $(call run_pnr,flow/eco_clock.tcl,$(LAYOUT_DIR)/6_0_clock.log) || (tail -20 $(LAYOUT_DIR)/6_0_clock.log; exit 1)
	@grep -h "^eco_clock:" $(LAYOUT_DIR)/6_0_clock.log
	@in=6_0_clock; step=1; for mode in $(ECO_MODES); do \
	  out=6_$${step}_eco_$$mode; \
	  MODE=$$mode STAGE_IN=$$in STAGE_OUT=$$out \
	    $(call run_pnr,flow/eco.tcl,$(LAYOUT_DIR)/$$out.log) || { tail -20 $(LAYOUT_DIR)/$$out.log; exit 1; }; \
	  grep -h "^eco:" $(LAYOUT_DIR)/$$out.log; \
	  in=$$out; step=$$((step + 1)); \
	done; \
	DEF=$(LAYOUT_DIR)/$$in.def SPEF=$(LAYOUT_DIR)/6_9_split.spef NETS=$(LAYOUT_DIR)/6_9_split.txt \
	  openroad -no_splash -exit -threads 1 flow/split_nets.tcl > $(LAYOUT_DIR)/6_9_split.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/6_9_split.log; exit 1; }; \
	grep -h "^split_nets:" $(LAYOUT_DIR)/6_9_split.log; \
	STAGE_IN=$$in STAGE_OUT=6_9_opens NETS=$(LAYOUT_DIR)/6_9_split.txt \
	  $(call run_pnr,flow/eco_opens.tcl,$(LAYOUT_DIR)/6_9_opens.log) || { tail -20 $(LAYOUT_DIR)/6_9_opens.log; exit 1; }; \
	grep -h "^eco_opens:" $(LAYOUT_DIR)/6_9_opens.log; \
	DEF=$(LAYOUT_DIR)/6_9_opens.def SPEF=$(LAYOUT_DIR)/6_9_split.spef NETS=$(LAYOUT_DIR)/6_9_split_after.txt FAIL_ON_SPLIT=1 \
	  openroad -no_splash -exit -threads 1 flow/split_nets.tcl > $(LAYOUT_DIR)/6_9_split_after.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/6_9_split_after.log; exit 1; }; \
	grep -h "^split_nets:" $(LAYOUT_DIR)/6_9_split_after.log; \
	rm -f $(LAYOUT_DIR)/6_9_split.spef; \
	for suffix in odb def v; do cp $(LAYOUT_DIR)/6_9_opens.$$suffix $(LAYOUT_DIR)/6_eco.$$suffix; done
	$(call report_modes,6_eco,extracted,built)

# hand-off layout: DEF and netlist of the last ECO, GDS merged from the kit's cell views
final: $(FINAL_GDS)
$(FINAL_DEF): $(ECO)
	cp $(LAYOUT_DIR)/6_eco.def $@
	cp $(LAYOUT_DIR)/6_eco.v $(FINAL_NETLIST)
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out=$@ -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd layer_map=$(LAYER_MAP) > $(LAYOUT_DIR)/gds.log 2>&1 \
	  || (tail -20 $(LAYOUT_DIR)/gds.log; exit 1)
	@tail -3 $(LAYOUT_DIR)/gds.log

# timing of the placed design in every mode
timing: $(REPORT_DIR)/timing_2_place.txt
$(REPORT_DIR)/timing_2_place.txt: $(PLACED)

# layout pictures, drawn by OpenROAD from the DEF
pictures: $(LAYOUT_DIR)/2_place.png $(LAYOUT_DIR)/final.png
$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture_$*.log 2>&1

# floorplan and scan targets of the placed design
check-floorplan: $(PLACED)
	DB=$(FLOORPLAN) STAGE=floorplan $(call run_pnr,scripts/check_floorplan.tcl,$(REPORT_DIR)/check_floorplan_1.log); \
	  status=$$?; grep -h "^floorplan" $(REPORT_DIR)/check_floorplan_1.log; test $$status = 0
	DB=$(PLACED) STAGE=place $(call run_pnr,scripts/check_floorplan.tcl,$(REPORT_DIR)/check_floorplan_2.log); \
	  status=$$?; grep -h "^floorplan" $(REPORT_DIR)/check_floorplan_2.log; test $$status = 0

# the same targets on the routed database, and the routed trees
check-layout: $(ECO)
	DB=$(ECO) STAGE=route $(call run_pnr,scripts/check_floorplan.tcl,$(REPORT_DIR)/check_floorplan_6.log); \
	  status=$$?; grep -h "^floorplan" $(REPORT_DIR)/check_floorplan_6.log; test $$status = 0

# skew and insertion delay of the trees in every mode at the slow, typical and
# fast corners, and clock-pin slew, on the routed database, and on the tree
# stage's database with placement estimates
define check_clocks
	@for mode in $(MODES); do for corner in slow typ fast; do \
	  DB=$(1) MODE=$$mode CORNER=$$corner PARASITICS=$(2) \
	    $(call run_pnr,scripts/check_clocks.tcl,$(REPORT_DIR)/check_clocks_$(3)_$${mode}_$$corner.log); \
	  status=$$?; grep -h "^clocks" $(REPORT_DIR)/check_clocks_$(3)_$${mode}_$$corner.log; \
	  test $$status = 0 || misses=1; \
	done; done; test -z "$$misses"
endef

# insertion split into trunk, hub and tree at the earliest and latest sink
define clock_breakdown
	@for mode in $(MODES); do for corner in slow fast; do \
	  DB=$(1) MODE=$$mode CORNER=$$corner PARASITICS=$(2) \
	    $(call run_pnr,scripts/clock_breakdown.tcl,$(REPORT_DIR)/clock_breakdown_$(3)_$${mode}_$$corner.log) \
	    || { tail -5 $(REPORT_DIR)/clock_breakdown_$(3)_$${mode}_$$corner.log; exit 1; }; \
	  grep -h "^breakdown" $(REPORT_DIR)/clock_breakdown_$(3)_$${mode}_$$corner.log; \
	done; done
endef

.PHONY: check-clocks-cts clock-breakdown clock-breakdown-cts
check-clocks: $(ECO)
	$(call check_clocks,$(ECO),extracted,route)
check-clocks-cts: $(CTS)
	$(call check_clocks,$(CTS),placement,cts)
clock-breakdown: $(ECO)
	$(call clock_breakdown,$(ECO),extracted,route)
clock-breakdown-cts: $(CTS)
	$(call clock_breakdown,$(CTS),placement,cts)

# slack by endpoint class in the test modes, and the scan_en network, on the
# routed database with a sign-off run's parasitics
CLASSES_RUN ?= $(BUILD)/signoff/$(TOP)
CLASSES_MODES ?= capture
.PHONY: timing-classes
timing-classes:
	@mkdir -p $(REPORT_DIR)
	@for mode in $(CLASSES_MODES); do for corner in slow fast; do \
	  DB=$(abspath $(ECO)) MODE=$$mode CORNER=$$corner SIGNOFF_RUN=$(CLASSES_RUN) OUT=$(REPORT_DIR) \
	    $(call run_pnr,scripts/timing_classes.tcl,$(REPORT_DIR)/timing_classes_$${mode}_$$corner.log) \
	    || { tail -5 $(REPORT_DIR)/timing_classes_$${mode}_$$corner.log; exit 1; }; \
	  cat $(REPORT_DIR)/timing_classes_$${mode}_$$corner.txt; \
	done; done

# Full sign-off of the final layout, then the project's own checks of it. Every
# step runs even after another has failed, and the last line counts them.
# Each release that make builds adds its configuration to SIGNOFF_RUNS
# (configuration:out folder) and its own checks to RELEASE_CHECKS.
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-clocks check-layout scan-shift mode-switch-netlist mode-switch xcheck bench-runs chip-timing \
  mode-switch-timed scan-shift-timed scan-capture-timed timing-classes
SIGNOFF_RUNS := signoff/$(TOP).toml:$(TOP)
RELEASE_CHECKS := $(OWN_CHECKS)
signoff: final pictures clock-picture views
	@passed=0; failed=0; \
	for run in $(SIGNOFF_RUNS); do \
	  if signoff run $${run%%:*} -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$${run#*:}; \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAIL signoff $${run%%:*}"; fi; \
	done; \
	for target in $(RELEASE_CHECKS); do \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAIL $$target"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0

# equivalence of the placed netlist with the RTL
EQUIV_DIR := $(BUILD)/equiv
equiv: $(PLACED)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call run_reference,$(EQUIV_DIR)/in/ref.v,$(EQUIV_DIR)/reference.log)
	cp $(LAYOUT_DIR)/2_place_equiv.v $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call write_equiv_job,$(EQUIV_DIR)/job.yaml,in/ref.v,in/netlist.v,in/stages)
	$(call run_equiv,$$(realpath $(EQUIV_DIR)),job.yaml)

# sign-off's constraint and tap checks before routing
early: $(PLACED)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

ci: place check-floorplan equiv early

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(EQUIV_DIR) $(STAMPS)

FORCE:

