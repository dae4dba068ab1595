# SRAM read flops' clock pads on the routed database

source flow/settings.tcl
source flow/checks.tcl
source flow/eco_route.tcl
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)
set name $::env(STAGE_OUT)

source flow/libraries.tcl
read_db $out/$::env(STAGE_IN).odb
set ::clock_tree_built 1
read_constraints constraints/$::env(TOP)_mode_a.sdc $reports/${name}_sdc.log
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_dont_use $DONT_USE_CELLS
source flow/global_route_settings.tcl
set block [ord::get_db_block]

# An SRAM's read path, from its clock pin through B_DOUT to the read flop,
# has no logic to repair, so its slack is set by how much later the SRAM's
# clock arrives than its read flops'. Where that leaves the worst read path
# under the aim, the read flops' clocks are delayed by pads, one stage for
# each CLOCK_STAGE_DELAY_GUESS short. The read flops' own paths onward keep
# over 2 ns (layout of commit 209e84a).
proc read_slack {sram} {
  set path [find_timing_paths -from [get_pins $sram/B_CLK] -path_delay max -group_path_count 1]
  return [get_property $path slack]
}

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
remove_fillers
global_route -start_incremental
set pads 0
foreach macro [lsort [lmap inst [$block getInsts] { if {![$inst isBlock]} continue; $inst getName }]] {
  set wrapper [string range $macro 0 [expr {[string last . $macro] - 1}]]
  set slack [read_slack $macro]
  set stages [expr {min($SRAM_READ_PADS, max(0, int(ceil(($SRAM_READ_SLACK_AIM - $slack) / $CLOCK_STAGE_DELAY_GUESS))))}]
  puts [format "eco_sram: %s read slack %.3f ns, %d pad stages" $wrapper $slack $stages]
  if {!$stages} continue

  # one chain of pads for each leaf net that clocks read flops
  set by_net [dict create]
  foreach pin [get_pins $wrapper.b_dout_q*/CLK] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  dict for {net pins} $by_net {
    set old [$block findNet $net]
    if {[$old getWire] ne "NULL"} { odb::dbWire_destroy [$old getWire] }
    for {set stage 0} {$stage < $stages} {incr stage} {
      set xs [lmap pin $pins { lindex [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox] xMin] }]
      set ys [lmap pin $pins { lindex [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox] yMin] }]
      set x [expr {double([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 / [$block getDbUnitsPerMicron]}]
      set y [expr {double([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 / [$block getDbUnitsPerMicron]}]
      insert_buffer -buffer_cell $CLOCK_GATED_PAD_CELL -load_pins $pins -location [list $x $y] \
        -buffer_name clkbuf_sram_pad -net_name clknet_sram_pad
      incr pads
    }
  }
}
puts "eco_sram: $pads pads ahead of SRAM read flops"
detailed_placement
check_placement -verbose
global_route -end_incremental

filler_placement $FILL_CELLS
global_connect
route_changes $reports/${name}_drc.rpt
check_antennas -report_file $reports/${name}_antenna.rpt

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
foreach macro [lsort [lmap inst [$block getInsts] { if {![$inst isBlock]} continue; $inst getName }]] {
  puts [format "eco_sram: %s read slack now %.3f ns" [string range $macro 0 [expr {[string last . $macro] - 1}]] [read_slack $macro]]
}

check_supplies
write_db $out/$name.odb
write_def $out/$name.def
write_verilog $out/$name.v
