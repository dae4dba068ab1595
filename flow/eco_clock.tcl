# Tree padding and hub register delay chains trimmed on the routed database

source flow/settings.tcl
source flow/checks.tcl
source flow/eco_route.tcl
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)
set name $::env(STAGE_OUT)

source flow/libraries.tcl
read_db $out/$::env(STAGE_IN).odb
set ::clock_tree_built 1
read_constraints constraints/$::env(TOP)_shift.sdc $reports/${name}_sdc.log
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_dont_use $DONT_USE_CELLS
source flow/global_route_settings.tcl
source flow/clock_tree.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

# The tree stage sets each chain by placement estimates so that the hub's
# registers sit at the middle of their domain's latencies. Routed, the chains
# came out later than the trees (route_05: clk_pll's hub registers at up to
# 2.591 ns against a tree ending at 2.473 ns). Whole inverter pairs are taken
# off the head of a chain while the registers' mean lies more than half a
# pair past that middle.
proc root_sinks {root} {
  set pins {}
  foreach leaf [leaf_nets_below [$::block findNet clknet_${root}_root]] {
    lappend pins {*}[get_pins -of_objects [get_nets $leaf] -filter "direction==input"]
  }
  return $pins
}
proc chain_cells {port} {
  set cells {}
  set net [$::block findNet clknet_hub_${port}_head]
  while {1} {
    set next ""
    foreach iterm [loads_of $net] {
      if {[string match clkbuf_hub_${port}_delay_* [[$iterm getInst] getName]]} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    lappend cells $next
    set net [[$next findITerm Y] getNet]
  }
  return $cells
}

# The tree stage pads subtrees that end early by placement estimates.
# Routed, some of them end latest: in release 2.0's fifth tree a clk_la
# subtree with two padding stages at its fourth level reached 2.734 ns in
# mode_a against the 2.7 ns target. Padding stages come off the head of the
# chain above the latest sink, one at a time by the chain's measured stage
# delay, while no sink of that chain falls below the tree's earliest.
proc pad_chains {root} {
  set chains [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp "^clkbuf_pad_(clknet_${root}_\\d+_\\w+)_(\\d+)\$" [$inst getName] -> net stage]} continue
    dict set chains $net $stage $inst
  }
  set result {}
  dict for {net stages} $chains {
    set cells [lmap stage [lsort -integer [dict keys $stages]] { dict get $stages $stage }]
    set last [lindex $cells end]
    set driver ""
    foreach iterm [loads_of [[$last findITerm X] getNet]] { set driver [$iterm getInst] }
    if {$driver eq ""} continue
    set pins {}
    foreach leaf [leaf_nets_below [[$driver findITerm X] getNet]] {
      lappend pins {*}[get_pins -of_objects [get_nets $leaf] -filter "direction==input"]
    }
    set delay [expr {([mean_arrival [get_pins [$last getName]/X]] \
      - [mean_arrival [get_pins [[lindex $cells 0] getName]/A]]) / [llength $cells]}]
    lappend result [list $net $cells [lmap pin $pins { get_full_name $pin }] $delay $driver]
  }
  return $result
}

proc pin_arrival {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property [get_pins $pin] $property]
    if {[string is double -strict $value] && abs($value) < 1e6} { lappend times $value }
  }
  return [tcl::mathfunc::min {*}$times]
}

proc trim_padding {root} {
  set arrival [dict create]
  foreach pin [root_sinks $root] { dict set arrival [get_full_name $pin] [pin_arrival [get_full_name $pin]] }
  set earliest [tcl::mathfunc::min {*}[dict values $arrival]]
  set chains [pad_chains $root]
  set cut [dict create]
  while {1} {
    set latest ""
    dict for {pin time} $arrival {
      if {$latest eq "" || $time > [dict get $arrival $latest]} { set latest $pin }
    }
    set taken 0
    foreach chain $chains {
      lassign $chain net cells pins delay
      set left [expr {[llength $cells] - ([dict exists $cut $net] ? [dict get $cut $net] : 0)}]
      if {$left <= 0 || $latest ni $pins} continue
      set lowest [tcl::mathfunc::min {*}[lmap pin $pins { dict get $arrival $pin }]]
      if {$lowest - $delay < $earliest} continue
      foreach pin $pins { dict set arrival $pin [expr {[dict get $arrival $pin] - $delay}] }
      dict incr cut $net
      set taken 1
      break
    }
    if {!$taken} break
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrival]]
  set stages 0
  dict for {net count} $cut {
    foreach chain $chains {
      lassign $chain chain_net cells - - driver
      if {$chain_net ne $net} continue
      cut_chain [concat $cells [list $driver]] $count
      incr stages $count
    }
  }
  puts [format "eco_clock: %s tree, %d padding stages off, latest sink %.3f ns by estimate" $root $stages $latest]
  return [list $earliest $latest]
}

# Takes the first cells of a buffer chain out: the parent net drives the
# first cell that stays, which is the subtree's own buffer where every
# padding stage goes.
proc cut_chain {cells count} {
  set parent [[[lindex $cells 0] findITerm A] getNet]
  set keep [lindex $cells $count]
  set old_net [[$keep findITerm A] getNet]
  [$keep findITerm A] disconnect
  [$keep findITerm A] connect $parent
  foreach inst [lrange $cells 0 [expr {$count - 1}]] {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $old_net} { odb::dbNet_destroy $output }
  }
  if {[$old_net getWire] ne "NULL"} { odb::dbWire_destroy [$old_net getWire] }
  odb::dbNet_destroy $old_net
  if {[$parent getWire] ne "NULL"} { odb::dbWire_destroy [$parent getWire] }
}

set port_root {clk_la la clk_lb lb clk_pll pll}
set touched {}
remove_fillers
global_route -start_incremental
set spreads [dict create]
foreach root {la lb pll core} {
  dict set spreads $root [trim_padding $root]
}
foreach port {clk_la clk_lb clk_pll} {
  set cells [chain_cells $port]
  if {[llength $cells] < 2} continue
  set root [dict get $port_root $port]
  set tmux u_clock_hub.u_tmux_$root
  lassign [dict get $spreads $root] earliest latest
  set target [expr {[mean_arrival [get_pins $tmux/A0]] + ($earliest + $latest) / 2 - [mean_arrival [get_pins $tmux/A1]]}]
  set registers [get_pins -of_objects [get_nets clknet_hub_${port}_leaf_*] -filter "direction==input"]
  set mean [mean_arrival $registers]
  set pair [expr {([mean_arrival [get_pins [[lindex $cells 2] getName]/A]] \
    - [mean_arrival [get_pins [[lindex $cells 0] getName]/A]])}]
  set pairs [expr {min([llength $cells] / 2 - 1, int(floor(($mean - $target) / $pair + 0.5)))}]
  puts [format "eco_clock: hub registers on %s at %.3f ns against %.3f, pair %.3f ns, %d pairs off" \
    $port $mean $target $pair [expr {max(0, $pairs)}]]
  if {$pairs <= 0} continue

  # The head drives the first cell that stays, and the cells ahead of it go.
  set head_net [$block findNet clknet_hub_${port}_head]
  set keep [lindex $cells [expr {2 * $pairs}]]
  set old_net [[$keep findITerm A] getNet]
  [$keep findITerm A] disconnect
  [$keep findITerm A] connect $head_net
  foreach inst [lrange $cells 0 [expr {2 * $pairs - 1}]] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && $output ne $old_net} { odb::dbNet_destroy $output }
  }
  if {[$old_net getWire] ne "NULL"} { odb::dbWire_destroy [$old_net getWire] }
  odb::dbNet_destroy $old_net
  if {[$head_net getWire] ne "NULL"} { odb::dbWire_destroy [$head_net getWire] }
}
global_route -end_incremental

filler_placement $FILL_CELLS
global_connect
route_changes $reports/${name}_drc.rpt
check_antennas -report_file $reports/${name}_antenna.rpt

extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
foreach port {clk_la clk_lb clk_pll} {
  set registers [get_pins -of_objects [get_nets clknet_hub_${port}_leaf_*] -filter "direction==input"]
  puts [format "eco_clock: hub registers on %s now at %.3f ns" $port [mean_arrival $registers]]
}

check_supplies
write_db $out/$name.odb
write_def $out/$name.def
write_verilog $out/$name.v
