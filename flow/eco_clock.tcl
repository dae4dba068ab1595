# Hub register delay chains, over-padded branches and gated subtrees' pads on the routed database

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
# come out later than the trees, so whole inverter pairs are taken off the
# head of a chain while the registers' mean lies more than half a pair past
# that middle.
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

# Whole padding chains stay, because taking a chain off reroutes its parent
# net, which moves every sibling branch by more than the estimate shows. Each
# tree's earliest and latest sink are measured for the hub chains below.
proc tree_spread {root} {
  lassign [arrival_spread [root_sinks $root]] earliest - latest
  puts [format "eco_clock: %s tree, sinks from %.3f to %.3f ns" $root $earliest $latest]
  return [list $earliest $latest]
}

set port_root {clk_la la clk_lb lb clk_pll pll}
set touched {}
remove_fillers
global_route -start_incremental
set spreads [dict create]
foreach root {la lb pll core} {
  dict set spreads $root [tree_spread $root]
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

# over-padded branches
# Routed, the upper levels' nets come out slower than placement estimated, so
# a branch that the tree stage padded can end past every unpadded sink of the
# four trees. Such a chain loses whole stages from its subtree's end,
# rounded, down to its first stage, so that the chain's parent net keeps its
# routed wire. Chains are taken from the top level down, each counting what
# its ancestors lost.
proc free_latest {} {
  set latest -1e9
  foreach root {la lb pll core} {
    foreach leaf [leaf_nets_below [$::block findNet clknet_${root}_root]] {
      if {[padded_above [$::block findNet $leaf]]} continue
      set pins [get_pins -of_objects [get_nets $leaf] -filter "direction==input"]
      if {[catch {arrival_spread $pins} spread]} continue
      set latest [expr {max($latest, [lindex $spread 2])}]
    }
  }
  return $latest
}
proc pad_chain_of {inst} {
  if {[regexp {^clkbuf_pad_(clknet_.+)_([0-9]+)$} [$inst getName] -> subtree stage]} { return $subtree }
  return ""
}
proc padded_above {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[pad_chain_of $inst] ne ""} { return 1 }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [string match u_clock_hub.* [$inst getName]]} { return 0 }
    set net [$input getNet]
  }
  return 0
}
proc ancestor_trim {net trimmed} {
  set total 0.0
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set chain [pad_chain_of $inst]
    if {$chain ne "" && [dict exists $trimmed $chain]} {
      set total [expr {$total + [dict get $trimmed $chain]}]
      dict unset trimmed $chain
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [string match u_clock_hub.* [$inst getName]]} break
    set net [$input getNet]
  }
  return $total
}

set chains [dict create]
foreach inst [$block getInsts] {
  set subtree [pad_chain_of $inst]
  if {$subtree ne ""} { dict lappend chains $subtree $inst }
}
set unpadded [free_latest]
set order [lsort -integer -decreasing -index 1 [lmap subtree [dict keys $chains] {
  regexp {^clknet_[a-z]+_([0-9]+)_} $subtree -> level
  list $subtree $level
}]]
set trimmed [dict create]
set stages_off 0
foreach entry $order {
  set subtree [lindex $entry 0]
  set cells [lsort -dictionary [lmap inst [dict get $chains $subtree] { $inst getName }]]
  set count [llength $cells]
  if {$count < 2} continue
  set net [$block findNet $subtree]
  if {$net eq "NULL" || [latest_below $net] eq ""} continue
  set latest [expr {[latest_below $net] - [ancestor_trim [[[[driver_of $net] getInst] findITerm A] getNet] $trimmed]}]
  set stage [expr {([mean_arrival [get_pins [lindex $cells end]/X]] - [mean_arrival [get_pins [lindex $cells 0]/A]]) / $count}]
  set off [expr {min($count - 1, int(floor(($latest - $unpadded) / $stage + 0.5)))}]
  if {$off <= 0} continue
  puts [format "eco_clock: %s ends at %.3f ns against %.3f unpadded, %d of %d pad stages off" \
    $subtree $latest $unpadded $off $count]
  set buffer [[driver_of $net] getInst]
  set kept [[[$block findInst [lindex $cells [expr {$count - 1 - $off}]]] findITerm X] getNet]
  [$buffer findITerm A] disconnect
  foreach cell [lrange $cells end-[expr {$off - 1}] end] {
    set inst [$block findInst $cell]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {[$output getWire] ne "NULL"} { odb::dbWire_destroy [$output getWire] }
    odb::dbNet_destroy $output
  }
  [$buffer findITerm A] connect $kept
  if {[$kept getWire] ne "NULL"} { odb::dbWire_destroy [$kept getWire] }
  dict set trimmed $subtree [expr {$off * $stage}]
  incr stages_off $off
}
puts [format "eco_clock: %d pad stages off over-padded branches, unpadded sinks end at %.3f ns" $stages_off $unpadded]

# pads ahead of gated subtrees
# The cells keep their places, since the new cell is narrower, and the nets
# on both sides are routed again.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_pad_(clknet_.+)_[0-9]+$} [$inst getName] -> subtree]} continue
  if {[[$inst getMaster] getName] ne $CLOCK_PAD_CELL} continue
  set net [$block findNet $subtree]
  if {$net eq "NULL" || ![gated_below $net]} continue
  $inst swapMaster [master $CLOCK_GATED_PAD_CELL]
  foreach pin {A X} {
    set pin_net [[$inst findITerm $pin] getNet]
    if {[$pin_net getWire] ne "NULL"} { odb::dbWire_destroy [$pin_net getWire] }
  }
  incr swapped
}
puts "eco_clock: $swapped pad stages ahead of gated subtrees swapped for $CLOCK_GATED_PAD_CELL"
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
