# Global routing, antenna repair on the global routes, congestion report

source flow/settings.tcl
source flow/checks.tcl
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)

source flow/libraries.tcl
read_db $out/3_cts.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) $reports/4_groute_sdc.log
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_dont_use $DONT_USE_CELLS
source flow/global_route_settings.tcl

# The router's estimate leaves a few gcell edges short of tracks in the gap
# between the SRAM columns next to the hub, where the detailed router still
# finds room (route_05 and route_06). It goes on past them, and the detailed
# router's own check and sign-off's routing check then judge the wires.
global_route -congestion_report_file $reports/4_congestion.rpt -verbose -allow_congestion
repair_antennas $ANTENNA_CELL -ratio_margin $ANTENNA_MARGIN
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $out/4_1_groute.odb
