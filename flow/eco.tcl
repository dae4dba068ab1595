# ECO on the routed database: repair on extracted wires and route the changes

source flow/settings.tcl
source flow/checks.tcl
source flow/eco_route.tcl
source flow/scan_enable_hold.tcl
set mode $::env(MODE)
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)
set name $::env(STAGE_OUT)

source flow/libraries.tcl
read_db $out/$::env(STAGE_IN).odb
set ::clock_tree_built 1
read_constraints constraints/$::env(TOP)_$mode.sdc $reports/${name}_sdc.log
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_dont_use $DONT_USE_CELLS
source flow/global_route_settings.tcl
if {[info exists ::env(REPAIR_TCL)]} {
  source $::env(REPAIR_TCL)
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "eco: before, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# repairs
# Only new and larger cells, so the other modes keep what they were given.
remove_fillers
global_route -start_incremental

# Long nets across the SRAM array reach slews of 1.2 to 1.6 ns, and their delay
# is where the nominal extraction falls furthest short of sign-off's (route_02:
# the line buffer's bank select, read as +0.424 ns here and -0.112 ns there).
# The slew bound of the earlier stages holds here too, so this repair only
# mends what routing changed.
hold_scan_enable_network 1
set_max_transition $REPAIR_MAX_SLEW [current_design]
repair_design -slew_margin $ECO_SLEW_MARGIN -cap_margin $ECO_CAP_MARGIN
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN -skip_last_gasp -skip_buffer_removal -skip_size_down
if {$mode eq "capture"} {
  hold_scan_enable_network 0
  pad_scan_enable_hold $ECO_HOLD_MARGIN $SCAN_ENABLE_HOLD_CELL
  hold_scan_enable_network 1
}
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
hold_scan_enable_network 0
detailed_placement
check_placement -verbose
global_route -end_incremental

# routing of the changes
filler_placement $FILL_CELLS
global_connect
route_changes $reports/${name}_drc.rpt
check_antennas -report_file $reports/${name}_antenna.rpt

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts "eco: after, setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

check_supplies
write_db $out/$name.odb
write_def $out/$name.def
write_verilog $out/$name.v
