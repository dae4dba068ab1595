# Nets that extraction reads as open, routed again
#
# On the first layout of release 2.3 one net (_01865_) came out of the router
# with a short wrong-way Metal2 segment at its driver's pin that sign-off's
# extraction did not join to the rest of the net, so sign-off found it partly
# unextracted. flow/split_nets.tcl lists every such net, and each is routed
# again from scratch here.

source flow/settings.tcl
source flow/checks.tcl
source flow/eco_route.tcl
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)
set name $::env(STAGE_OUT)

source flow/libraries.tcl
read_db $out/$::env(STAGE_IN).odb
set block [ord::get_db_block]
source $::env(RC_FILE)
source flow/global_route_settings.tcl

# nets that extraction reads as open, listed by flow/split_nets.tcl
set file [open $::env(NETS)]
set opens [lsearch -all -inline -not [split [read $file] \n] {}]
close $file
if {[llength $opens]} {
  puts "eco_opens: routed again: [join $opens]"
  global_route -start_incremental
  foreach net_name $opens {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} { error "eco_opens: no net $net_name in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  route_changes $reports/${name}_drc.rpt
} else {
  puts "eco_opens: no net to route again"
}

check_supplies
write_db $out/$name.odb
write_def $out/$name.def
write_verilog $out/$name.v
