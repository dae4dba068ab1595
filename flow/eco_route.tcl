# Detailed routing of an ECO round's changes
#
# On release 2.1's layouts the router sometimes circled for 8 to over 15
# minutes on one or two Metal5 spacing markers over an SRAM, where Metal5 is
# the only routing layer. A round's route stops after ECO_ROUTE_ITERATIONS,
# and the nets named in the markers left are routed again from scratch.

proc marker_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    foreach {- net} [regexp -all -inline {net:(\S+)} $sources] { lappend nets $net }
  }
  close $file
  return [lsort -unique $nets]
}

proc route_changes {report} {
  set block [ord::get_db_block]
  detailed_route -output_drc $report -bottom_routing_layer $::MIN_ROUTING_LAYER \
    -top_routing_layer $::MAX_ROUTING_LAYER -droute_end_iter $::ECO_ROUTE_ITERATIONS
  for {set mend 1} {$mend <= $::ECO_ROUTE_MENDS} {incr mend} {
    set names [marker_nets $report]
    if {![llength $names]} return
    puts "eco route: mend $mend, [llength $names] nets routed again: [join $names]"
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || $net eq ""} {
        puts "eco route: no net $name in the database, left to the router"
        continue
      }
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer $::MIN_ROUTING_LAYER \
      -top_routing_layer $::MAX_ROUTING_LAYER -droute_end_iter $::ECO_ROUTE_ITERATIONS
  }
  set names [marker_nets $report]
  if {[llength $names]} {
    puts "eco route: markers left on [llength $names] nets after $::ECO_ROUTE_MENDS mends: [join $names]"
  }
}
