# Hazelnut-LDB: synthesis, floorplan and placement of hazelnut_ldb

TOP := hazelnut_ldb
BUILD ?= build
THREADS ?= 8
EQUIV_BUDGET_S ?= 1800
export TOP THREADS

include tools/tools.mk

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
export RC_FILE := $(PLATFORM)/setRC.tcl
KIT_FILES := $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) $(LIB_SLOW) $(SRAM_LIB_SLOW)

# design
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES
MODES := mode_a mode_b shift
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SDC_FILES := $(filter-out %_mode_b.sdc %_shift.sdc,$(SDC_FILES))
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

.PHONY: all synth floorplan place timing picture check-floorplan equiv early ci clean
all: timing picture

# A stage reruns only when the contents of its inputs change. Each stamp holds
# the hashes of one stage's inputs and is rewritten only when they differ.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(FLOW_SDC_FILES) $(KIT_FILES))

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/settings.tcl flow/checks.tcl flow/floorplan.tcl \
	  flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_SDC_FILES) $(KIT_FILES))

$(STAMPS)/place.sha: $(FLOORPLAN) FORCE
	$(call stamp,$(FLOORPLAN) flow/settings.tcl flow/checks.tcl flow/place.tcl $(PRE_GLOBAL_PLACE_TCL) $(FLOW_SDC_FILES) $(RC_FILE))

$(STAMPS)/timing.sha: $(PLACED) FORCE
	$(call stamp,$(PLACED) flow/checks.tcl flow/report_timing.tcl $(SDC_FILES) $(RC_FILE))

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
$(PLACED_DEF): $(PLACED)

# slow-corner timing of the placed design in every mode
timing: $(REPORT_DIR)/timing_summary.txt
$(REPORT_DIR)/timing_summary.txt: $(STAMPS)/timing.sha
	@for mode in $(MODES); do \
	  MODE=$$mode $(call run_pnr,flow/report_timing.tcl,$(REPORT_DIR)/timing_$$mode.log) \
	    || { tail -20 $(REPORT_DIR)/timing_$$mode.log; exit 1; }; \
	done
	@cat $(foreach mode,$(MODES),$(REPORT_DIR)/timing_$(mode).txt) > $@
	@cat $@

# layout picture, drawn by OpenROAD from the DEF
picture: $(LAYOUT_DIR)/2_place.png
$(LAYOUT_DIR)/2_place.png: $(PLACED_DEF) flow/picture.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# floorplan and scan targets of the placed design
check-floorplan: $(PLACED)
	DB=$(FLOORPLAN) STAGE=floorplan $(call run_pnr,scripts/check_floorplan.tcl,$(REPORT_DIR)/check_floorplan_1.log); \
	  status=$$?; grep -h "^floorplan" $(REPORT_DIR)/check_floorplan_1.log; test $$status = 0
	DB=$(PLACED) STAGE=place $(call run_pnr,scripts/check_floorplan.tcl,$(REPORT_DIR)/check_floorplan_2.log); \
	  status=$$?; grep -h "^floorplan" $(REPORT_DIR)/check_floorplan_2.log; test $$status = 0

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
