# The patch's nets alone, routed against every other wire held as a special net

source flow/settings.tcl
set out $::env(ECO_LAYOUT_DIR)
set reports $out/reports

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
source flow/libraries.tcl
read_def $out/6_2_scratch.def
source flow/global_route_settings.tcl

# The mode branch keeps its wires and is only joined to the new buffer.
set block [ord::get_db_block]
set changed [split [string trim [read [open $out/changed_nets.txt]]] "\n"]
set fresh [lmap name $changed { if {[[$block findNet $name] getWire] ne "NULL"} continue; set name }]
set_net_routing -layers Metal2-Metal3 $fresh
puts "eco_route: [llength $changed] nets, [llength $fresh] routed anew on Metal2 and Metal3"

global_route -allow_congestion
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -droute_time_limit $DETAILED_ROUTE_TIME_LIMIT -no_timing
write_def $out/6_2_routed.def
