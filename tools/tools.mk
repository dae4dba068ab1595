# Team tools: synthesis, layout, simulation and equivalence.
# Every command line that names one of these tools is kept in this file.

# synthesis: $(call run_synth,log)
run_synth = gatesyn tools/synth.tcl > $(1) 2>&1

# equivalence reference of the RTL, with the scan outputs taken off
# $(call run_reference,out,log)
run_reference = gatesyn ref --top $(TOP) --lib $(LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
  --remove-port scan_out -o $(1) $(RTL_FILES) > $(2) 2>&1

# layout: $(call run_pnr,script,log)
export PRE_GLOBAL_PLACE_TCL := tools/place_hook.tcl
export REPAIR_TCL := tools/repair_hook.tcl
run_pnr = laypnr -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# equivalence job, run in its own folder with the inputs one folder below
# $(call write_equiv_job,job,reference,netlist,stages)
define write_equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(2)', '$(2).boxes']" \
	  "  - ['$(3)', '$(2).boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: ['$(LIB_SLOW)', '$(SRAM_LIB_SLOW)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [clk_la, clk_lb, clk_pll, clk_tst]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['$(4)']" \
	  "report_json: report.json" \
	  "log_file: equiv.log" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" > $(1)
endef

# $(call run_equiv,folder,job)
run_equiv = cd $(1) && eqcheck --config $(2)
