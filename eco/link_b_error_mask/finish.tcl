# The patched layout from the spliced DEF, with the start database's firm
# placement and dont_touch marks, checked and timed

source flow/settings.tcl
source flow/checks.tcl
set out $::env(ECO_LAYOUT_DIR)
set reports $out/reports

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
source flow/libraries.tcl
read_def $out/6_3_splice.def
set block [ord::get_db_block]
source $out/attributes.tcl
set ::clock_tree_built 1
read_constraints constraints/$::env(TOP)_mode_a.sdc $reports/eco_finish_sdc.log
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
source flow/global_route_settings.tcl

# The router's own check of the whole layout, and the antennas
detailed_route -check_only -output_drc $reports/eco_check_drc.rpt
if {[file size $reports/eco_check_drc.rpt] > 0} { error "eco_finish: the router finds violations in the patched layout" }
check_antennas -report_file $reports/eco_antenna.rpt
set faults [check_wiring]
puts "eco_finish: router violations 0, wiring faults $faults"
if {$faults > 0} { error "eco_finish: wiring faults in the patched layout" }

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "eco_finish: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns (mode_a, nominal extraction)"

check_supplies
write_db $out/6_eco.odb
write_def $out/6_eco.def
write_verilog $out/6_eco.v
