# Cell census of the routed layout by role

# The census reads the layout and the synthesis netlist as they stand and
# never rebuilds them, so it has no prerequisites. Another build's files can
# be named on the command line, for example
#   make census CENSUS_DEF=other/layout/final.def CENSUS_NETLIST=other/synth/hazelnut_ldb.v CENSUS_REPORT=other/census.txt
CENSUS_DEF ?= $(FINAL_DEF)
CENSUS_NETLIST ?= $(NETLIST)
CENSUS_REPORT ?= $(REPORT_DIR)/census.txt

.PHONY: census
census:
	@mkdir -p $(dir $(CENSUS_REPORT))
	@rm -f $(CENSUS_REPORT)
	python3 scripts/cell_census.py --def $(CENSUS_DEF) --netlist $(CENSUS_NETLIST) \
	  --lef $(SC_LEF) --lef $(SRAM_LEF) --liberty $(LIB_TYP) --liberty $(SRAM_LIB_TYP) \
	  --output $(CENSUS_REPORT)
