# Clock distribution: a buffered trunk from each clock pin to the hub, a tree of
# one fixed depth under each hub root, and a delay branch for the hub's own
# registers on each pin clock. Sourced by flow/cts.tcl on the placed database.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.48 * $dbu)}]
set row_height [expr {round(3.78 * $dbu)}]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL" || $found eq ""} { error "clock tree: no cell $name" }
  return $found
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer placed with its centre at (x, y) in database units, snapped to the
# rows. Detailed placement legalizes it later.
proc new_buffer {name cell x y} {
  set inst [odb::dbInst_create $::block [master $cell] $name]
  set width [[$inst getMaster] getWidth]
  set x [expr {max(0, round(($x - $width / 2) / double($::site_width)) * $::site_width)}]
  set y [expr {max(0, round($y / double($::row_height)) * $::row_height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

proc pin_of {inst name} { return [$inst findITerm $name] }

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Splits nodes {iterm x y} into parts by recursive bisection across the
# longer side of their bounding box, so that each part is a compact region.
# The cut moves from the middle into the widest gap, such as the channel
# between two SRAM rows or the space round a lone lockup latch, where each
# side still fits its parts' capacity.
proc split_nodes {nodes parts capacity} {
  set parts [expr {min($parts, [llength $nodes])}]
  if {$parts <= 1} { return [list $nodes] }
  set xs [lmap node $nodes { lindex $node 1 }]
  set ys [lmap node $nodes { lindex $node 2 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set nodes [lsort -integer -index $axis $nodes]
  set count [llength $nodes]
  set lower [expr {$parts / 2}]
  set upper [expr {$parts - $lower}]
  set cut [expr {round(double($count) * $lower / $parts)}]
  set from [expr {max($lower, $count - $capacity * $upper)}]
  set to [expr {min($count - $upper, $capacity * $lower)}]
  set widest 0
  for {set index $from} {$index <= $to} {incr index} {
    set gap [expr {[lindex $nodes $index $axis] - [lindex $nodes $index-1 $axis]}]
    if {$gap > $widest} { set widest $gap; set widest_at $index }
  }
  if {$widest > $::CLOCK_CLUSTER_GAP * $::dbu} { set cut $widest_at }
  return [concat [split_nodes [lrange $nodes 0 $cut-1] $lower $capacity] \
                 [split_nodes [lrange $nodes $cut end] $upper $capacity]]
}

proc centroid {nodes} {
  set sum_x 0; set sum_y 0
  foreach node $nodes { incr sum_x [lindex $node 1]; incr sum_y [lindex $node 2] }
  return [list [expr {$sum_x / [llength $nodes]}] [expr {$sum_y / [llength $nodes]}]]
}

# Fanout of a node at a level (the root above the top level) with sinks
# below it: an even split over the levels below, within the level's limit
# and never less than the levels below can take.
proc fanout_for {sinks level} {
  set below [expr {$level - 1}]
  set limit [lindex $::CLOCK_TREE_MAX_FANOUTS [expr {$::CLOCK_TREE_LEVELS - $level + 1}]]
  if {$below <= 0} { return $sinks }
  set capacity 1
  for {set lower 1} {$lower < $level} {incr lower} {
    set capacity [expr {$capacity * [lindex $::CLOCK_TREE_MAX_FANOUTS [expr {$::CLOCK_TREE_LEVELS - $lower + 1}]]}]
  }
  set even [expr {int(ceil(pow($sinks / 8.0, 1.0 / $below) - 1e-9))}]
  set needed [expr {int(ceil(double($sinks) / $capacity))}]
  return [expr {max(1, $needed, min($limit, $even))}]
}

# A buffer at the centre of its sinks, driving either the sinks (level 1) or
# the buffers of its parts. Returns the buffer.
proc build_subtree {name nodes level} {
  lassign [centroid $nodes] x y
  set cell [lindex $::CLOCK_TREE_CELLS [expr {min($level, [llength $::CLOCK_TREE_CELLS]) - 1}]]
  set index [incr ::clock_tree_count($name,$level)]
  set buffer [new_buffer clkbuf_${name}_${level}_$index $cell $x $y]
  set net [new_net clknet_${name}_${level}_$index]
  [pin_of $buffer X] connect $net
  if {$level == 1} {
    foreach node $nodes { move_load [lindex $node 0] $net }
  } else {
    set capacity 1
    for {set lower 1} {$lower < $level} {incr lower} {
      set capacity [expr {$capacity * [lindex $::CLOCK_TREE_MAX_FANOUTS [expr {$::CLOCK_TREE_LEVELS - $lower + 1}]]}]
    }
    foreach part [split_nodes $nodes [fanout_for [llength $nodes] $level] $capacity] {
      [pin_of [build_subtree $name $part [expr {$level - 1}]] A] connect $net
    }
  }
  return $buffer
}

# Tree under a root net: a root buffer beside the hub's test mux, then the
# same number of levels to every sink, each level splitting its region into
# parts of even counts.
proc build_tree {name root_net} {
  set nodes {}
  set spares {}
  foreach iterm [loads_of $root_net] {
    lassign [centre $iterm] x y
    if {[string match spare_* [[$iterm getInst] getName]]} {
      lappend spares [list $iterm $x $y]
    } else {
      lappend nodes [list $iterm $x $y]
    }
    $iterm disconnect
  }
  lassign [centre [driver_of $root_net]] x y
  set root [new_buffer clkbuf_${name}_root $::CLOCK_ROOT_CELL $x $y]
  set net [new_net clknet_${name}_root]
  [pin_of $root X] connect $net
  [pin_of $root A] connect $root_net
  set levels $::CLOCK_TREE_LEVELS
  set capacity 1
  for {set lower 1} {$lower <= $levels} {incr lower} {
    set capacity [expr {$capacity * [lindex $::CLOCK_TREE_MAX_FANOUTS [expr {$levels - $lower + 1}]]}]
  }
  set parts [split_nodes $nodes [fanout_for [llength $nodes] [expr {$levels + 1}]] $capacity]
  foreach part $parts {
    [pin_of [build_subtree $name $part $levels] A] connect $net
  }

  # Spare flops lie apart from the registers, so the splits leave them out.
  # Each gets a leaf buffer of its own beside it, on the nearest buffer of the
  # level above with room under the fanout limit, so it sees the same number
  # of stages as every register and a short leaf wire. Joining an existing
  # leaf net instead stretched some by 400 to 500 um, and their clock slew
  # broke sign-off's limit (route_05).
  set parents [lmap parent [$::block getNets] {
    if {![string match clknet_${name}_2_* [$parent getName]]} continue
    set parent
  }]
  set room [lindex $::CLOCK_TREE_MAX_FANOUTS [expr {$levels - 1}]]
  set index 0
  foreach spare $spares {
    lassign $spare iterm x y
    set best ""
    foreach parent $parents {
      if {[llength [loads_of $parent]] >= $room} continue
      lassign [centre [driver_of $parent]] parent_x parent_y
      set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $parent] }
    }
    if {$best eq ""} { error "clock tree: no buffer of $name has room for [[$iterm getInst] getName]" }
    set leaf [new_buffer clkbuf_${name}_1_spare_$index [lindex $::CLOCK_TREE_CELLS 0] $x $y]
    set leaf_net [new_net clknet_${name}_1_spare_$index]
    [pin_of $leaf X] connect $leaf_net
    [pin_of $leaf A] connect [lindex $best 1]
    $iterm connect $leaf_net
    incr index
  }
  puts [format "clock tree: %s, %d sinks and %d spare flops, %d levels, %d under the root" $name [llength $nodes] \
    [llength $spares] $levels [llength $parts]]
  return $root
}

# Trunk from a clock pin to a point: buffers at a fixed spacing on an L-shaped
# path, first away from the pin's edge, then along it. A pin under the keep-out
# starts its path downwards. The last buffer drives the pin net's old loads.
proc build_trunk {port target_x target_y} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [$::block getDieArea]
  set inset [expr {round(20 * $::dbu)}]
  if {[$box xMin] <= [$die xMin]} {
    set start [list [expr {$pin_x + $inset}] $pin_y]; set corner [list $target_x $pin_y]
  } elseif {[$box xMax] >= [$die xMax]} {
    set start [list [expr {$pin_x - $inset}] $pin_y]; set corner [list $target_x $pin_y]
  } elseif {[$box yMin] <= [$die yMin]} {
    set start [list $pin_x [expr {$pin_y + $inset}]]; set corner [list $pin_x $target_y]
  } else {
    set start [list $pin_x [expr {$pin_y - $inset}]]; set corner [list $pin_x $target_y]
  }
  # evenly spaced points along the path, the last one at the target
  lassign $start x0 y0
  lassign $corner x1 y1
  set first_leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set length [expr {$first_leg + abs($target_x - $x1) + abs($target_y - $y1)}]
  set steps [expr {max(1, int(ceil(double($length) / ($::CLOCK_TRUNK_SPACING * $::dbu))))}]
  set points [list $start]
  for {set step 1} {$step <= $steps} {incr step} {
    set along [expr {double($length) * $step / $steps}]
    if {$along <= $first_leg} {
      set t [expr {$first_leg ? $along / $first_leg : 0.0}]
      lappend points [list [expr {round($x0 + $t * ($x1 - $x0))}] [expr {round($y0 + $t * ($y1 - $y0))}]]
    } else {
      set rest [expr {$length - $first_leg}]
      set t [expr {$rest ? ($along - $first_leg) / $rest : 1.0}]
      lappend points [list [expr {round($x1 + $t * ($target_x - $x1))}] [expr {round($y1 + $t * ($target_y - $y1))}]]
    }
  }

  set loads [loads_of $net]
  set input $net
  set index 0
  foreach point $points {
    lassign $point x y
    set buffer [new_buffer clkbuf_trunk_${port}_$index $::CLOCK_TRUNK_CELL $x $y]
    [pin_of $buffer A] connect $input
    set input [new_net clknet_trunk_${port}_$index]
    [pin_of $buffer X] connect $input
    assign_ndr -ndr $::CLOCK_NDR -net [$input getName]
    incr index
  }
  foreach iterm $loads { move_load $iterm $input }
  puts [format "clock tree: trunk %s, %d buffers from (%.0f, %.0f) to (%.0f, %.0f)" $port $index \
    [expr {double($pin_x) / $::dbu}] [expr {double($pin_y) / $::dbu}] \
    [expr {double($target_x) / $::dbu}] [expr {double($target_y) / $::dbu}]]
  return $input
}

# Branch for the hub's registers on a pin clock: a head buffer, then leaf
# buffers of at most 8 registers each. Delay stages go in behind the head
# once the trees are measured. Returns the head's output net.
proc build_hub_branch {name trunk_net} {
  set registers {}
  foreach iterm [loads_of $trunk_net] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match sg13g2_lgcp_* $cell] || [string match sg13g2_mux2_* $cell]} continue
    lassign [centre $iterm] x y
    lappend registers [list $iterm $x $y]
  }
  if {![llength $registers]} { return "" }
  lassign [centre [driver_of $trunk_net]] x y
  set head [new_buffer clkbuf_${name}_head $::CLOCK_BRANCH_CELL $x $y]
  set net [new_net clknet_${name}_head]
  [pin_of $head X] connect $net
  foreach part [split_nodes $registers [expr {int(ceil([llength $registers] / 8.0))}] 8] {
    lassign [centroid $part] x y
    set index [incr ::clock_tree_count($name,leaf)]
    set leaf [new_buffer clkbuf_${name}_leaf_$index $::CLOCK_BRANCH_CELL $x $y]
    set leaf_net [new_net clknet_${name}_leaf_$index]
    [pin_of $leaf X] connect $leaf_net
    foreach node $part { move_load [lindex $node 0] $leaf_net }
    [pin_of $leaf A] connect $net
  }
  [pin_of $head A] connect $trunk_net
  puts "clock tree: hub branch $name, [llength $registers] registers"
  return $net
}

# Inserts a chain of stages between a net's driver and its loads, at (x, y).
# A stage is one buffer, or two inverters where the cell inverts, so that
# the rising and falling delays of a long chain stay equal.
proc insert_chain {name net count cell x y} {
  set loads [loads_of $net]
  set input $net
  set output [expr {[[master $cell] findMTerm X] ne "NULL" ? "X" : "Y"}]
  set cells [expr {$output eq "Y" ? 2 * $count : $count}]
  set first [llength [lsearch -all -glob [lmap inst [$::block getInsts] {$inst getName}] clkbuf_${name}_*]]
  for {set stage $first} {$stage < $first + $cells} {incr stage} {
    set buffer [new_buffer clkbuf_${name}_$stage $cell $x $y]
    [pin_of $buffer A] connect $input
    set input [new_net clknet_${name}_$stage]
    [pin_of $buffer $output] connect $input
  }
  foreach iterm $loads { move_load $iterm $input }
}

# mean arrival of the rising source edge over pins, at the slow corner
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set times {}
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} { lappend times $value }
    }
    if {![llength $times]} continue
    set sum [expr {$sum + [tcl::mathfunc::min {*}$times]}]
    incr count
  }
  if {!$count} { error "clock tree: no arrivals on [llength $pins] pins" }
  return [expr {$sum / $count}]
}

# earliest, mean and latest arrival over pins, at the slow corner
proc arrival_spread {pins} {
  set times {}
  foreach pin $pins {
    set values {}
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} { lappend values $value }
    }
    if {[llength $values]} { lappend times [tcl::mathfunc::min {*}$values] }
  }
  if {![llength $times]} { error "clock tree: no arrivals on [llength $pins] pins" }
  set sum 0.0
  foreach time $times { set sum [expr {$sum + $time}] }
  return [list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# leaf nets below a clock net, walking down through the tree's buffers
proc leaf_nets_below {net} {
  if {[string match clknet_*_1_* [$net getName]]} { return [list [$net getName]] }
  set leaves {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {![string match clkbuf_* [$inst getName]]} continue
    set below [[$inst findITerm X] getNet]
    if {$below ne "NULL"} { lappend leaves {*}[leaf_nets_below $below] }
  }
  return $leaves
}

proc latest_below {net} {
  set pins {}
  foreach leaf [leaf_nets_below $net] {
    lappend pins {*}[get_pins -of_objects [get_nets $leaf] -filter "direction==input"]
  }
  if {![llength $pins]} { return "" }
  return [lindex [arrival_spread $pins] 2]
}

# Delays each subtree whose latest sink is more than a window ahead of the
# target, level by level from the top, so that branches with light loads or
# short wires end near the heavy ones. The delay stages go in ahead of the
# subtree's buffer, beside it, so each drives one short wire.
proc pad_subtrees {roots target window stage_delay} {
  set added 0
  for {set level [expr {$::CLOCK_TREE_LEVELS - 1}]} {$level >= 1} {incr level -1} {
    estimate_parasitics -placement
    foreach root $roots {
      foreach net [$::block getNets] {
        if {![string match clknet_${root}_${level}_* [$net getName]]} continue
        set latest [latest_below $net]
        if {$latest eq "" || $latest >= $target - $window} continue
        set stages [expr {int(floor(($target - $window / 2 - $latest) / $stage_delay + 0.5))}]
        if {$stages <= 0} continue
        set driver [[driver_of $net] getInst]
        lassign [$driver getLocation] x y
        insert_ahead pad_[$net getName] [pin_of $driver A] $stages $::CLOCK_PAD_CELL $x $y
        incr added $stages
      }
    }
  }
  return $added
}

# Inserts a chain of buffers ahead of one input pin, at (x, y).
proc insert_ahead {name iterm count cell x y} {
  set net [$iterm getNet]
  $iterm disconnect
  set input $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [new_buffer clkbuf_${name}_$stage $cell $x $y]
    [pin_of $buffer A] connect $input
    set input [new_net clknet_${name}_$stage]
    [pin_of $buffer X] connect $input
  }
  $iterm connect $input
}
