# Detailed routing, antenna check and fill

source flow/settings.tcl
source flow/checks.tcl
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)

source flow/libraries.tcl
read_db $out/4_groute.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC) $reports/5_route_sdc.log
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_dont_use $DONT_USE_CELLS
source flow/global_route_settings.tcl

# Fill goes in before detailed routing, so the router sees every cell.
# Decap cells are left out because they break the Metal1 spacing rule here.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter $DETAILED_ROUTE_ITERATIONS
check_antennas -report_file $reports/5_route_antenna.rpt

check_supplies
check_macros
write_db $out/5_route.odb
write_def $out/5_route.def
write_verilog $out/5_route.v
