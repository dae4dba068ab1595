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

# proof of a unit of this release against an earlier release's RTL
# $(call run_unit_reference,top,out,log,files)
run_unit_reference = gatesyn ref --top $(1) --lib $(LIB_SLOW) -o $(2) $(4) > $(3) 2>&1

# $(call run_unit_synth,top,netlist,stages,log,files)
run_unit_synth = UNIT_TOP=$(1) UNIT_NETLIST=$(2) UNIT_STAGES=$(3) UNIT_FILES="$(5)" gatesyn tools/unit_synth.tcl > $(4) 2>&1

# The register file's gates are open in reset, so the release edge clocks its
# registers. The proof takes that edge as settled before the clear ends, which
# sign-off's removal check holds.
# $(call write_unit_equiv_job,job,top,reference,netlist,clocks,resets)
define write_unit_equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(3)', '$(3).boxes']" \
	  "  - ['$(4)', '$(3).boxes']" \
	  "verilog_design1_top: '$(2)'" \
	  "verilog_design2_top: '$(2)'" \
	  "liberty_files: ['$(LIB_SLOW)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(5)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "clock_gates: as_enables" \
	  "race: hold" \
	  "reset: {$(6)}" \
	  "reset_cycles: 3" \
	  "report_json: report_$(2).json" \
	  "log_file: equiv_$(2).log" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" > $(1)
endef
