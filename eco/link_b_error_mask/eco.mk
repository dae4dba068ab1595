# Release 1.2: link B's events set no error flag in mode_b, as a metal-only
# change of release 1.1's routed database

ECO_NAME := link_b_error_mask
ECO_HOME := eco/$(ECO_NAME)
ECO_BUILD := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.sv tests/*/*) $(wildcard $(ECO_HOME)/*.patch)

.PHONY: eco-sources eco-synth

# patched copy of the RTL, bench, model and own tests
eco-sources: $(ECO_STAMPS)/src.sha
$(ECO_STAMPS)/src.sha: FORCE
	$(call stamp,$(ECO_SOURCES))
	@test -d $(ECO_SRC) -a $(ECO_SRC)/done -nt $@ || { \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb model tests $(ECO_SRC)/ && \
	  for patch in $(wildcard $(ECO_HOME)/*.patch); do \
	    patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done && touch $(ECO_SRC)/done; }

# synthesis of the patched RTL, the ECO's reference netlist
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v

eco-synth: $(ECO_NETLIST)
$(ECO_STAMPS)/synth.sha: $(ECO_STAMPS)/src.sha FORCE
	$(call stamp,$(ECO_RTL_FILES) tools/synth.tcl $(FLOW_SDC_FILES) $(KIT_FILES))
$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha
	@mkdir -p $(@D)
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(@D) $(call run_synth,$(@D)/synth.log) || (tail -20 $(@D)/synth.log; exit 1)
	@grep "cell count" $(@D)/synth.log

# the patch on release 1.1's final database
# The spares are rewired on a copy of the database, the touched nets are
# routed in a session where every other wire is held as a special net, and
# their wiring is spliced back, so that no other wire moves.
ECO_LAYOUT := $(ECO_BUILD)/layout
ECO_DB := $(ECO_LAYOUT)/6_eco.odb
ECO_ENV = ECO_START_DB=$(ECO) ECO_LAYOUT_DIR=$(ECO_LAYOUT)
ECO_SCRIPTS := $(addprefix $(ECO_HOME)/,eco.tcl hold_nets.py route.tcl finish.tcl)

.PHONY: eco-layout eco-final eco-timing
eco-layout: $(ECO_DB)
$(ECO_STAMPS)/layout.sha: $(ECO) FORCE
	$(call stamp,$(ECO) $(ECO_SCRIPTS) flow/settings.tcl flow/checks.tcl flow/libraries.tcl \
	  flow/global_route_settings.tcl constraints/$(TOP)_mode_a.sdc $(LAYOUT_KIT_FILES) $(RCX_RULES))
$(ECO_DB): $(ECO_STAMPS)/layout.sha
	@mkdir -p $(ECO_LAYOUT)/reports
	$(ECO_ENV) $(call run_pnr,$(ECO_HOME)/eco.tcl,$(ECO_LAYOUT)/6_1_patch.log) || (tail -20 $(ECO_LAYOUT)/6_1_patch.log; exit 1)
	@grep -h "^eco:" $(ECO_LAYOUT)/6_1_patch.log
	python3 $(ECO_HOME)/hold_nets.py scratch $(ECO_LAYOUT)/6_1_patch.def $(ECO_LAYOUT)/changed_nets.txt $(ECO_LAYOUT)/6_2_scratch.def
	$(ECO_ENV) $(call run_pnr,$(ECO_HOME)/route.tcl,$(ECO_LAYOUT)/6_2_route.log) || (tail -20 $(ECO_LAYOUT)/6_2_route.log; exit 1)
	@grep -h "^eco_route:" $(ECO_LAYOUT)/6_2_route.log
	python3 $(ECO_HOME)/hold_nets.py violations $(ECO_LAYOUT)/reports/eco_route_drc.rpt $(ECO_LAYOUT)/changed_nets.txt
	python3 $(ECO_HOME)/hold_nets.py splice $(ECO_LAYOUT)/6_1_patch.def $(ECO_LAYOUT)/6_2_routed.def \
	  $(ECO_LAYOUT)/changed_nets.txt $(ECO_LAYOUT)/6_3_splice.def
	$(ECO_ENV) $(call run_pnr,$(ECO_HOME)/finish.tcl,$(ECO_LAYOUT)/6_3_finish.log) || (tail -20 $(ECO_LAYOUT)/6_3_finish.log; exit 1)
	@grep -h "^eco_finish:" $(ECO_LAYOUT)/6_3_finish.log

# hand-off layout of release 1.2
ECO_FINAL_DEF := $(ECO_LAYOUT)/final.def
ECO_FINAL_GDS := $(ECO_LAYOUT)/final.gds
eco-final: $(ECO_FINAL_GDS) $(ECO_NETLIST) eco-timing eco-patch-paths
$(ECO_FINAL_DEF): $(ECO_DB)
	cp $(ECO_LAYOUT)/6_eco.def $@
	cp $(ECO_LAYOUT)/6_eco.v $(ECO_LAYOUT)/final.v
$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd out=$@ -rd lefs="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" \
	  -rd gds="$(CELL_GDS) $(SRAM_GDS)" -rd layer_map=$(LAYER_MAP) > $(ECO_LAYOUT)/gds.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT)/gds.log; exit 1)
	@tail -1 $(ECO_LAYOUT)/gds.log

# timing of the patched layout in every mode at both corners
eco-timing: $(ECO_LAYOUT)/reports/timing_6_eco.txt
$(ECO_LAYOUT)/reports/timing_6_eco.txt: LAYOUT_DIR := $(ECO_LAYOUT)
$(ECO_LAYOUT)/reports/timing_6_eco.txt: REPORT_DIR := $(ECO_LAYOUT)/reports
$(ECO_LAYOUT)/reports/timing_6_eco.txt: $(ECO_DB) $(REPORT_FILES)
	$(call report_modes,6_eco,extracted,built)

# worst paths through the used spares in each mode
.PHONY: eco-patch-paths
eco-patch-paths: $(foreach mode,$(MODES),$(ECO_LAYOUT)/reports/patch_$(mode).rpt)
$(ECO_LAYOUT)/reports/patch_%.rpt: $(ECO_DB) $(ECO_HOME)/report_patch.tcl constraints/$(TOP)_%.sdc
	MODE=$* $(ECO_ENV) $(call run_pnr,$(ECO_HOME)/report_patch.tcl,$(ECO_LAYOUT)/reports/patch_$*.log) \
	  || (tail -20 $(ECO_LAYOUT)/reports/patch_$*.log; exit 1)
	@cat $@

# The project's own checks of release 1.2 run in a make of their own on the
# patched build folder. -o keeps that make from rebuilding the layout there.
ECO_OWN_CHECKS := $(addprefix eco-,$(OWN_CHECKS))
ECO_LISTS := $(ECO_SRC)/tests/mode_switch/mode_switch.f $(ECO_SRC)/tests/mode_switch/mode_switch_netlist.f \
  $(ECO_SRC)/tests/xcheck/xcheck.f
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) ECO_RELEASE=1 OWNTESTS_BUILD=$(ECO_BUILD)/owntests \
  -o $(ECO_BUILD)/layout/6_eco.odb -o $(ECO_BUILD)/layout/final.def -o $(ECO_BUILD)/layout/final.gds \
  XCHECK_LIST=$(ECO_SRC)/tests/xcheck/eco_xcheck.f

.PHONY: eco-lists $(ECO_OWN_CHECKS)
eco-lists: eco-sources
	@for list in $(ECO_LISTS); do \
	  sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tests/#$(ECO_SRC)/tests/#' $$list > $$(dirname $$list)/eco_$$(basename $$list); \
	done

eco-mode-switch: eco-lists
	$(ECO_MAKE) mode-switch MODE_SWITCH_LIST=$(ECO_SRC)/tests/mode_switch/eco_mode_switch.f

eco-mode-switch-netlist: eco-lists
	$(ECO_MAKE) mode-switch-netlist MODE_SWITCH_NETLIST_LIST=$(ECO_SRC)/tests/mode_switch/eco_mode_switch_netlist.f

eco-xcheck: eco-lists
	$(ECO_MAKE) xcheck

$(filter-out eco-mode-switch eco-mode-switch-netlist eco-xcheck,$(ECO_OWN_CHECKS)): eco-%: $(ECO_FINAL_GDS)
	$(ECO_MAKE) $*

# hand-off views of release 1.2 come with those of release 1.1
.PHONY: eco-views
eco-views: $(ECO_FINAL_GDS)
	$(ECO_MAKE) views

# sign-off of release 1.2 after release 1.1's
ifndef ECO_RELEASE
views: eco-views
signoff: eco-final eco-pictures
SIGNOFF_RUNS += $(ECO_HOME)/$(TOP).toml:$(TOP)_$(ECO_NAME)
RELEASE_CHECKS += $(ECO_OWN_CHECKS)
endif

# pictures: the whole layout, and the patch over the placement
.PHONY: eco-pictures
eco-pictures: $(ECO_LAYOUT)/final.png $(ECO_LAYOUT)/patch.png
$(ECO_LAYOUT)/final.png: $(ECO_FINAL_DEF) flow/picture.tcl
	DEF=$< PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(ECO_LAYOUT)/picture_final.log 2>&1
$(ECO_LAYOUT)/patch.png: $(ECO_FINAL_DEF) $(ECO_HOME)/picture.tcl
	DEF=$< PNG=$@ CHANGED=$(ECO_LAYOUT)/changed_nets.txt QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(ECO_HOME)/picture.tcl > $(ECO_LAYOUT)/picture_patch.log 2>&1 || (tail -20 $(ECO_LAYOUT)/picture_patch.log; exit 1)

# landing checks of release 1.2: lock, design and bench on the patched copy
.PHONY: eco-signoff-function
eco-signoff-function: eco-sources
	signoff run $(ECO_HOME)/$(TOP).toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/eco_function
ifndef ECO_RELEASE
CI_CHECKS += eco-signoff-function
endif

# the kit's extra DRC rules on release 1.2's GDS, as drc-extra does for 1.1
.PHONY: eco-drc-extra
eco-drc-extra: $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_BUILD)/drc_extra
	sed -e 's/^extra_rules = false/extra_rules = true/' $(ECO_HOME)/$(TOP).toml > $(ECO_BUILD)/drc_extra/$(TOP).toml
	grep -q '^extra_rules = true' $(ECO_BUILD)/drc_extra/$(TOP).toml
	signoff run $(ECO_BUILD)/drc_extra/$(TOP).toml -D build=$(BUILD) --only drc -j $(THREADS) --out $(ECO_BUILD)/drc_extra/signoff
