# Clock picture: the placement after the clock tree, cells coloured by clock domain

PICTURE_LAYOUT_DIR ?= $(BUILD)/layout
PICTURE_DIR ?= $(BUILD)/layout
CLOCK_PICTURE := $(PICTURE_DIR)/clocks.png
PICTURE_LEFS = $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)

.PHONY: clock-picture
clock-picture: $(CLOCK_PICTURE)

# The picture is drawn from the stage's DEF, because the open tools can't read
# the router's database. Where the stage left no DEF, one is written beside the
# picture.
ifeq ($(wildcard $(PICTURE_LAYOUT_DIR)/3_cts.def),)
CLOCK_PICTURE_DEF := $(PICTURE_DIR)/3_cts.def
$(CLOCK_PICTURE_DEF): $(PICTURE_LAYOUT_DIR)/3_cts.odb flow/picture_clocks_def.tcl
	@mkdir -p $(@D)
	DB=$< DEF=$@ $(call run_pnr,flow/picture_clocks_def.tcl,$(PICTURE_DIR)/clocks_def.log) \
	  || (tail -20 $(PICTURE_DIR)/clocks_def.log; exit 1)
else
CLOCK_PICTURE_DEF := $(PICTURE_LAYOUT_DIR)/3_cts.def
endif

$(CLOCK_PICTURE): $(CLOCK_PICTURE_DEF) flow/picture_clocks.py
	@mkdir -p $(@D)
	klayout -zz -r flow/picture_clocks.py -rd def_file=$< -rd out=$@ -rd lefs="$(PICTURE_LEFS)" \
	  > $(PICTURE_DIR)/clocks.log 2>&1 || (tail -20 $(PICTURE_DIR)/clocks.log; exit 1)
	@grep -h "^picture: clk\|^picture: hub\|written" $(PICTURE_DIR)/clocks.log
