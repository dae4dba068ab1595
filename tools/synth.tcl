# Synthesis of hazelnut_ldb at the slow corner, flat, for the layout flow

set top $::env(TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries
# The standard cells come first, since the first Liberty file sets the units.
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_lef $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEF)

# cells kept out of synthesis
# Scan flops, clock gates and delay cells are placed by the layout flow or by
# hand in the RTL, never inferred.
set_dont_use -quiet {
  sg13g2_IOPad* sg13g2_Filler* bondpad*
  sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
  sg13g2_dlygate* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2
  sg13g2_fill* sg13g2_decap*
}

# Registers keep their names and polarity so that sign-off can pair them with
# the RTL, and equal or constant ones stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# The clock hub instantiates its kit cells so that every tree root passes the
# same gates. The matched copies have constant side inputs and would otherwise
# be reduced to wires.
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_*" u_clock_hub.*]

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cell_usage.txt
write_netlist $out/$top.v

# cell count
# Logic cells leave out macros and tie cells; the second figure also leaves out buffers.
set logic 0
set buffers 0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![string match sg13g2_* $ref] || [string match sg13g2_tie* $ref]} continue
  incr logic
  if {[string match sg13g2_buf_* $ref]} { incr buffers }
}
set count [open $out/cell_count.txt w]
puts $count "logic_cells $logic"
puts $count "logic_cells_without_buffers [expr {$logic - $buffers}]"
close $count
puts "cell count: $logic logic cells, [expr {$logic - $buffers}] without buffers"
