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

# A net of the tree at a level that takes the double-width rule
proc new_wide_net {name level} {
  set net [new_net $name]
  if {$level >= $::CLOCK_NDR_LEVEL} { assign_ndr -ndr $::CLOCK_NDR -net $name }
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

# Splits a group at its widest gap along its longer side while it spans more
# than a limit, so that no leaf net crosses an SRAM row.
proc narrow_groups {groups limit} {
  set result {}
  foreach group $groups {
    set xs [lmap node $group { lindex $node 1 }]
    set ys [lmap node $group { lindex $node 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] < 2 || max($width, $height) <= $limit} {
      lappend result $group
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set group [lsort -integer -index $axis $group]
    set widest 0
    set cut 1
    for {set index 1} {$index < [llength $group]} {incr index} {
      set gap [expr {[lindex $group $index $axis] - [lindex $group $index-1 $axis]}]
      if {$gap > $widest} { set widest $gap; set cut $index }
    }
    lappend result {*}[narrow_groups [list [lrange $group 0 $cut-1] [lrange $group $cut end]] $limit]
  }
  return $result
}

# Splits nodes into parts of at most capacity by bisection, trying both axes
# and every cut that the capacity allows at each level, and returns
# {widest parts}, where widest is the largest span of a part. Only small pools
# are given to it: a FIFO entry of 25 registers takes about 300 tries.
proc span_of {nodes} {
  if {[llength $nodes] < 2} { return 0 }
  set xs [lmap node $nodes { lindex $node 1 }]
  set ys [lmap node $nodes { lindex $node 2 }]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc split_narrowest {nodes parts capacity} {
  set parts [expr {min($parts, [llength $nodes])}]
  if {$parts <= 1} { return [list [span_of $nodes] [list $nodes]] }
  set lower [expr {$parts / 2}]
  set upper [expr {$parts - $lower}]
  set count [llength $nodes]
  set best ""
  foreach axis {1 2} {
    set sorted [lsort -integer -index $axis $nodes]
    for {set cut [expr {max($lower, $count - $capacity * $upper)}]} {$cut <= min($count - $upper, $capacity * $lower)} {incr cut} {
      lassign [split_narrowest [lrange $sorted 0 $cut-1] $lower $capacity] low_span low_parts
      if {$best ne "" && $low_span >= [lindex $best 0]} continue
      lassign [split_narrowest [lrange $sorted $cut end] $upper $capacity] high_span high_parts
      set widest [expr {max($low_span, $high_span)}]
      if {$best eq "" || $widest < [lindex $best 0]} {
        set best [list $widest [concat $low_parts $high_parts]]
      }
    }
  }
  return $best
}

proc centroid {nodes} {
  set sum_x 0; set sum_y 0
  foreach node $nodes { incr sum_x [lindex $node 1]; incr sum_y [lindex $node 2] }
  return [list [expr {$sum_x / [llength $nodes]}] [expr {$sum_y / [llength $nodes]}]]
}

# Fanout limit of a tree level, the root above the top level
proc level_limit {level} {
  if {$level > $::CLOCK_TREE_LEVELS} { return [lindex $::CLOCK_TREE_MAX_FANOUTS 0] }
  return [lindex $::CLOCK_TREE_MAX_FANOUTS [expr {$::CLOCK_TREE_LEVELS - $level + 1}]]
}

# Units that a buffer of a level can take: each second-level buffer with its
# leaf buffers, and each bank gate with its leaf buffer, is one unit of the
# third level.
proc unit_capacity {level} {
  set capacity 1
  for {set lower $::CLOCK_GATE_LEVEL} {$lower <= $level} {incr lower} {
    set capacity [expr {$capacity * [level_limit $lower]}]
  }
  return $capacity
}

proc unit_fanout {units level} {
  set bottom $::CLOCK_GATE_LEVEL
  if {$level <= $bottom} { return $units }
  set even [expr {int(ceil(pow($units / double([level_limit $bottom]), 1.0 / ($level - $bottom)) - 1e-9))}]
  set needed [expr {int(ceil(double($units) / [unit_capacity [expr {$level - 1}]]))}]
  return [expr {max(1, $needed, min([level_limit $level], $even))}]
}

# A leaf buffer beside a group of registers, or beside one spare flop.
proc build_leaf {name group parent_net} {
  lassign [lindex $group 0] kind payload
  if {$kind eq "spare"} {
    lassign [centre $payload] x y
    set index [incr ::clock_tree_count($name,spare)]
    set suffix spare_$index
    set sinks [list $payload]
  } else {
    lassign [centroid $payload] x y
    set suffix [incr ::clock_tree_count($name,1)]
    set sinks [lmap node $payload { lindex $node 0 }]
  }
  set leaf [new_buffer clkbuf_${name}_1_$suffix [lindex $::CLOCK_TREE_CELLS 0] $x $y]
  set net [new_net clknet_${name}_1_$suffix]
  [pin_of $leaf X] connect $net
  [pin_of $leaf A] connect $parent_net
  foreach sink $sinks { move_load $sink $net }
}

# A buffer at the centre of its units. At the third level it drives the
# gates, and a new second-level buffer with its leaf buffers for each
# cluster. Returns the buffer.
proc build_unit_subtree {name units level} {
  lassign [centroid $units] x y
  set cell [lindex $::CLOCK_TREE_CELLS [expr {min($level, [llength $::CLOCK_TREE_CELLS]) - 1}]]
  set index [incr ::clock_tree_count($name,$level)]
  set buffer [new_buffer clkbuf_${name}_${level}_$index $cell $x $y]
  set net [new_wide_net clknet_${name}_${level}_$index $level]
  [pin_of $buffer X] connect $net
  if {$level == $::CLOCK_GATE_LEVEL} {
    foreach unit $units {
      lassign [lindex $unit 0] kind payload
      if {$kind eq "gate"} {
        $payload connect $net
        continue
      }
      lassign [centroid $payload] cluster_x cluster_y
      set cluster_index [incr ::clock_tree_count($name,2)]
      set cluster [new_buffer clkbuf_${name}_2_$cluster_index [lindex $::CLOCK_TREE_CELLS 1] $cluster_x $cluster_y]
      set cluster_net [new_wide_net clknet_${name}_2_$cluster_index 2]
      [pin_of $cluster X] connect $cluster_net
      [pin_of $cluster A] connect $net
      foreach group $payload { build_leaf $name $group $cluster_net }
    }
  } else {
    foreach part [split_nodes $units [unit_fanout [llength $units] $level] \
                    [unit_capacity [expr {$level - 1}]]] {
      [pin_of [build_unit_subtree $name $part [expr {$level - 1}]] A] connect $net
    }
  }
  return $buffer
}

proc is_gate {inst} {
  return [string match $::CLOCK_GATE_CELL [[$inst getMaster] getName]]
}

# Moves a bank's clock gate to the centre of the registers that it drives.
proc place_gate {gate} {
  set sinks [loads_of [[$gate findITerm GCLK] getNet]]
  if {![llength $sinks]} { error "clock tree: gate [$gate getName] drives nothing" }
  set nodes [lmap iterm $sinks { list $iterm {*}[centre $iterm] }]
  lassign [centroid $nodes] x y
  set width [[$gate getMaster] getWidth]
  set x [expr {max(0, round(($x - $width / 2) / double($::site_width)) * $::site_width)}]
  set y [expr {max(0, round($y / double($::row_height)) * $::row_height)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# A leaf buffer between a gate and its registers, beside the gate. It takes
# the clock only while the gate is open. A gate whose registers still span
# more than CLOCK_GATE_LEAF_SPAN after the regrouping gets a branch buffer
# beside it, which drives a leaf buffer at the centre of each part, split at
# the widest gaps. The gate's single drive strength can't take the long
# wires to the parts, and a leaf buffer beside the gate would leave a long
# leaf wire. The extra stage lands on the merge word's registers, which sit
# early enough in the clk_la tree to take it.
proc gate_leaf {name gate} {
  set net [[$gate findITerm GCLK] getNet]
  set nodes [lmap iterm [loads_of $net] { list $iterm {*}[centre $iterm] }]
  set parts [narrow_groups [list $nodes] [expr {round($::CLOCK_GATE_LEAF_SPAN * $::dbu)}]]
  lassign [$gate getLocation] x y
  set input $net
  if {[llength $parts] > 1} {
    set index [incr ::clock_tree_count($name,branch)]
    set branch [new_buffer clkbuf_${name}_branch_$index [lindex $::CLOCK_TREE_CELLS 0] $x $y]
    set input [new_net clknet_${name}_branch_$index]
    [pin_of $branch X] connect $input
  }
  foreach part $parts {
    if {[llength $parts] > 1} { lassign [centroid $part] x y }
    set index [incr ::clock_tree_count($name,gate)]
    set leaf [new_buffer clkbuf_${name}_1_gate_$index [lindex $::CLOCK_TREE_CELLS 0] $x $y]
    set leaf_net [new_net clknet_${name}_1_gate_$index]
    [pin_of $leaf X] connect $leaf_net
    foreach node $part { move_load [lindex $node 0] $leaf_net }
    [pin_of $leaf A] connect $input
  }
  if {[llength $parts] > 1} { [pin_of $branch A] connect $net }
  return [llength $parts]
}

# Gates with the same clock, enable and test enable give the same gated
# clock, so their registers are pooled and split again by place, one group
# for each gate. A small pool is split where its widest group is narrowest,
# because a FIFO entry's bits lie in the FIFO's bit slices, up to 1,000 um
# apart, where the plain split leaves long leaf nets. A register byte's flops
# are often spread over a few hundred microns, and with the gate's single
# drive strength such groups would be the latest sinks of the tree. Repairs
# buffer the enables, so they are compared at their source.
proc unbuffered {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc regroup_gates {root_net} {
  set banks [dict create]
  foreach iterm [loads_of $root_net] {
    set gate [$iterm getInst]
    if {![is_gate $gate]} continue
    set key [list [unbuffered [[$gate findITerm GATE] getNet]] [unbuffered [[$gate findITerm SCE] getNet]]]
    dict lappend banks $key $gate
  }
  set moved 0
  dict for {key gates} $banks {
    if {[llength $gates] < 2} continue
    set nodes {}
    foreach gate $gates {
      foreach sink [loads_of [[$gate findITerm GCLK] getNet]] {
        lappend nodes [list $sink {*}[centre $sink]]
      }
    }
    set size [level_limit 1]
    if {[llength $nodes] <= $::CLOCK_GATE_POOL_SEARCH} {
      set parts [lindex [split_narrowest $nodes [llength $gates] $size] 1]
    } else {
      set parts [split_nodes $nodes [llength $gates] $size]
    }
    if {[llength $parts] != [llength $gates]} {
      error "clock tree: [llength $nodes] registers of [llength $gates] gates split into [llength $parts] groups"
    }
    foreach gate $gates part $parts {
      set net [[$gate findITerm GCLK] getNet]
      foreach node $part {
        set sink [lindex $node 0]
        if {[$sink getNet] eq $net} continue
        move_load $sink $net
        incr moved
      }
    }
  }
  return $moved
}

# Tree under a root net: a root buffer beside the hub's test mux, then the
# same number of levels to every register. Registers without a gate are
# grouped by place into leaf groups of up to eight. Each bank's clock gate
# takes the place of a leaf buffer, beside its own registers.
proc build_tree {name root_net} {
  set nodes {}
  set gates {}
  set spares {}
  set read_ports [dict create]
  set moved [regroup_gates $root_net]
  puts "clock tree: $name, $moved registers moved between gates of one enable"
  foreach iterm [loads_of $root_net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      place_gate $inst
      lappend gates [list $iterm {*}[centre $iterm]]
    } elseif {[string match spare_* [$inst getName]]} {
      lappend spares [list $iterm {*}[centre $iterm]]
    } elseif {[$inst isBlock] && [[$iterm getMTerm] getName] eq $::SRAM_READ_CLOCK_PIN} {
      dict lappend read_ports [string range [$inst getName] 0 [expr {[string last . [$inst getName]] - 1}]] \
        [list $iterm {*}[centre $iterm]]
    } elseif {[regexp "^(.+)\\.$::SRAM_READ_FLOPS" [$inst getName] -> wrapper]} {
      dict lappend read_ports $wrapper [list $iterm {*}[centre $iterm]]
    } else {
      lappend nodes [list $iterm {*}[centre $iterm]]
    }
    $iterm disconnect
  }
  lassign [centre [driver_of $root_net]] x y
  set root [new_buffer clkbuf_${name}_root $::CLOCK_ROOT_CELL $x $y]
  set net [new_wide_net clknet_${name}_root [expr {$::CLOCK_TREE_LEVELS + 1}]]
  [pin_of $root X] connect $net
  [pin_of $root A] connect $root_net

  # Leaf groups of registers, then second-level clusters of them. Each bank
  # gate stands in place of a second-level buffer and drives a leaf buffer of
  # its own.
  set leaf_size [level_limit 1]
  set groups {}
  if {[llength $nodes]} {
    set leaf_groups [split_nodes $nodes [expr {int(ceil([llength $nodes] / double($::CLOCK_GROUP_MEAN)))}] $leaf_size]
    foreach group [narrow_groups $leaf_groups [expr {round($::CLOCK_GROUP_SPAN * $::dbu)}]] {
      lappend groups [list [list group $group] {*}[centroid $group]]
    }
  }
  # Each spare flop gets a leaf buffer of its own beside it, so it sees the
  # same number of stages as every register and a short leaf wire. Joining
  # an existing leaf net instead can stretch it by 400 to 500 um, past
  # sign-off's clock slew limit.
  foreach spare $spares {
    lassign $spare iterm x y
    lappend groups [list [list spare $iterm] $x $y]
  }
  set units {}
  set cluster_size [level_limit 2]

  # SRAM read ports
  # An SRAM's read clock pin and its read flops get second-level buffers of
  # their own, so that the read path, which has no logic to repair, sees only
  # the leaf stages' difference as skew. Hung on the tree by place, an SRAM's
  # read clock can come late against its read flops' through a wide cluster.
  dict for {wrapper members} $read_ports {
    set read_groups {}
    set leaf_groups [split_nodes $members [expr {int(ceil([llength $members] / double($::CLOCK_GROUP_MEAN)))}] $leaf_size]
    foreach group [narrow_groups $leaf_groups [expr {round($::CLOCK_GROUP_SPAN * $::dbu)}]] {
      lappend read_groups [list [list group $group] {*}[centroid $group]]
    }
    foreach cluster [split_nodes $read_groups [expr {int(ceil([llength $read_groups] / double($::CLOCK_GROUP_MEAN)))}] $cluster_size] {
      lappend units [list [list cluster $cluster] {*}[centroid $cluster]]
    }
    puts [format "clock tree: %s, read port of %s, %d sinks in %d leaf groups" $name $wrapper [llength $members] [llength $read_groups]]
  }
  if {[llength $groups]} {
    set clusters [split_nodes $groups [expr {int(ceil([llength $groups] / double($::CLOCK_GROUP_MEAN)))}] $cluster_size]
    foreach cluster [narrow_groups $clusters [expr {round($::CLOCK_CLUSTER_SPAN * $::dbu)}]] {
      lappend units [list [list cluster $cluster] {*}[centroid $cluster]]
    }
  }
  set split_gates 0
  foreach gate $gates {
    lassign $gate iterm x y
    if {[gate_leaf $name [$iterm getInst]] > 1} { incr split_gates }
    lappend units [list [list gate $iterm] $x $y]
  }
  puts [format "clock tree: %s, %d gates with their registers under more than one leaf buffer" $name $split_gates]
  set levels $::CLOCK_TREE_LEVELS
  set parts [split_nodes $units [unit_fanout [llength $units] [expr {$levels + 1}]] [unit_capacity $levels]]
  foreach part $parts {
    [pin_of [build_unit_subtree $name $part $levels] A] connect $net
  }

  puts [format "clock tree: %s, %d sinks, %d gates and %d spare flops, %d levels, %d under the root" $name \
    [llength $nodes] [llength $gates] [llength $spares] $levels [llength $parts]]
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

# Leaf nets below a clock net, walking down through the tree's buffers and
# the banks' gates. A leaf net drives registers, latches or macros.
proc leaf_nets_below {net} {
  set leaves {}
  set sinks 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend leaves {*}[leaf_nets_below [[$inst findITerm GCLK] getNet]]
    } elseif {[string match clkbuf_* [$inst getName]]} {
      set below [[$inst findITerm X] getNet]
      if {$below ne "NULL"} { lappend leaves {*}[leaf_nets_below $below] }
    } else {
      incr sinks
    }
  }
  if {$sinks} { lappend leaves [$net getName] }
  return $leaves
}

proc gated_below {net} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} { return 1 }
    if {[string match clkbuf_* [$inst getName]]} {
      set below [[$inst findITerm X] getNet]
      if {$below ne "NULL" && [gated_below $below]} { return 1 }
    }
  }
  return 0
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
