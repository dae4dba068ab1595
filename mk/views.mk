# Hand-off views of the routed block, and the chip-level timing of those views
# against the neighbours' black boxes

VIEWS_DIR ?= $(BUILD)/views
VIEWS_SDC_DIR ?= constraints
VIEWS_MODES := mode_a mode_b shift capture
VIEWS_CORNERS := slow fast

# The views read the final layout as it stands and never rebuild it. The
# absolute path matches none of the layout stages' targets.
VIEWS_LAYOUT = $(abspath $(BUILD)/layout)
VIEWS_DB = $(VIEWS_LAYOUT)/6_eco.odb
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB)

VIEWS_LIBS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/$(TOP)_$(mode)_$(corner).lib))
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/$(TOP)_$(mode).sdc)
VIEWS_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_logic.v \
  $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBS) $(VIEWS_DIR)/$(TOP)_pins.rst

.PHONY: views chip-timing chip-outlines
views: $(VIEWS_FILES)
	@echo "views: $(words $(VIEWS_FILES)) files in $(VIEWS_DIR)"

# layout as signed off
$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_LAYOUT)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_pins.rst: $(VIEWS_LAYOUT)/final.def scripts/chip_pin_map.py
	@mkdir -p $(@D)
	python3 scripts/chip_pin_map.py $< > $@

# abstract, parasitics and netlist without fill
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DB) flow/views_lef.tcl
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) $(call run_pnr,flow/views_lef.tcl,$(VIEWS_LOGS)/lef.log) || (tail -20 $(VIEWS_LOGS)/lef.log; exit 1)
	@grep -h "^views_lef" $(VIEWS_LOGS)/lef.log

$(VIEWS_SPEFS) &: $(VIEWS_DB) flow/views_spef.tcl flow/cut_resistance.tcl
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) $(call run_pnr,flow/views_spef.tcl,$(VIEWS_LOGS)/spef.log) || (tail -20 $(VIEWS_LOGS)/spef.log; exit 1)
	@grep -h "^views_spef" $(VIEWS_LOGS)/spef.log

$(VIEWS_DIR)/$(TOP)_logic.v: $(VIEWS_DB) flow/views_netlist.tcl
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENV) $(call run_pnr,flow/views_netlist.tcl,$(VIEWS_LOGS)/netlist.log) || (tail -20 $(VIEWS_LOGS)/netlist.log; exit 1)
	@grep -h "^views_netlist" $(VIEWS_LOGS)/netlist.log

# constraints: the hand-off copy, and the timing views' copy beside the logs
$(VIEWS_DIR)/sdc/$(TOP)_%.sdc: $(VIEWS_SDC_DIR)/$(TOP)_%.sdc $(wildcard $(VIEWS_SDC_DIR)/*.sdc) flow/views_sdc.tcl
	@mkdir -p $(@D) $(VIEWS_LOGS)
	tclsh flow/views_sdc.tcl $< $@ $(VIEWS_LOGS)/$(TOP)_$*_view.sdc

# timing views, one session for each mode and corner
views_corner = $(lastword $(subst _, ,$(1)))
views_mode = $(patsubst %_$(call views_corner,$(1)),%,$(1))

$(VIEWS_DIR)/lib/$(TOP)_%.lib: $(VIEWS_DB) $(VIEWS_SPEFS) $(VIEWS_SDCS) flow/views_model.tcl flow/checks.tcl
	@mkdir -p $(@D)
	MODE=$(call views_mode,$*) CORNER=$(call views_corner,$*) $(VIEWS_ENV) \
	  $(call run_pnr,flow/views_model.tcl,$(VIEWS_LOGS)/lib_$*.log) || (tail -20 $(VIEWS_LOGS)/lib_$*.log; exit 1)

# chip-level timing of the views with the neighbours' black boxes
CHIP_NEIGHBOURS ?= neighbours

# The neighbours' LEF outlines follow the block's pins, and are committed.
chip-outlines: $(VIEWS_DIR)/$(TOP).lef neighbours/make_lef.py
	python3 neighbours/make_lef.py $< neighbours

CHIP_TIMING_DIR ?= $(patsubst %/,%,$(dir $(VIEWS_DIR)))/chip_timing
CHIP_FILES := scripts/chip_timing.tcl scripts/chip_timing.sdc scripts/chip_top.v

chip-timing: $(VIEWS_LIBS) $(VIEWS_DIR)/$(TOP).lef $(CHIP_FILES) $(wildcard $(CHIP_NEIGHBOURS)/*)
	@mkdir -p $(CHIP_TIMING_DIR)
	@failed=0; \
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  run=$${mode}_$$corner; rm -f $(CHIP_TIMING_DIR)/$$run.txt; \
	  MODE=$$mode CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) NEIGHBOURS=$(CHIP_NEIGHBOURS) CHIP_TIMING_DIR=$(CHIP_TIMING_DIR) \
	    $(call run_pnr,scripts/chip_timing.tcl,$(CHIP_TIMING_DIR)/$$run.log) || failed=$$((failed + 1)); \
	  if test -f $(CHIP_TIMING_DIR)/$$run.txt; then cat $(CHIP_TIMING_DIR)/$$run.txt; \
	  else echo "chip $$run: no summary, see $(CHIP_TIMING_DIR)/$$run.log"; tail -5 $(CHIP_TIMING_DIR)/$$run.log; fi; \
	done; done; \
	echo "chip-timing: $$failed of $(words $(VIEWS_LIBS)) runs failed"; \
	test $$failed = 0
