# Placement: timing-driven global placement, design repair and legalization

source flow/settings.tcl
source flow/checks.tcl
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)

read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_db $out/1_floorplan.odb
read_constraints $::env(FLOW_SDC) $reports/2_place_sdc.log
source $::env(RC_FILE)
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
if {[info exists ::env(PRE_GLOBAL_PLACE_TCL)]} {
  source $::env(PRE_GLOBAL_PLACE_TCL)
}

global_placement -timing_driven -density $PLACE_DENSITY -pad_left 1 -pad_right 1

# slew, load and fanout repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# checks
check_constrained $reports/2_place_setup.log
check_macros
check_supplies

report_design_area
report_worst_slack -max
report_tns

write_db $out/2_place.odb
write_def $out/2_place.def
write_verilog $out/2_place.v

# equivalence copy
# The scan outputs carry no function of the RTL, so the netlist for the
# equivalence check leaves them out, as its reference does.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $out/2_place_equiv.v
