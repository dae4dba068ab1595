# scan_en distribution from the port buffer to every test enable

source flow/settings.tcl
source flow/checks.tcl
source flow/scan_enable_hold.tcl
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)

# corners
# Buffer sizes are chosen at typical, delay cells at fast and the setup
# budget is read at slow.
define_corners slow fast typ
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner slow $::env(SRAM_LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_liberty -corner fast $::env(SRAM_LIB_FAST)
read_liberty -corner typ $::env(LIB_TYP)
read_liberty -corner typ $::env(SRAM_LIB_TYP)
read_db $out/3_1_cts.odb

set ::clock_tree_built 1
read_constraints constraints/$::env(TOP)_capture.sdc $reports/3_2_scan_enable_sdc.log
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
source flow/clock_tree.tcl

proc signal_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# sinks
# Placement left the net behind the port buffer unbuffered, so every test
# enable hangs on it.
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set trunk_net [[$port_buffer findITerm X] getNet]
set nodes {}
foreach iterm [loads_of $trunk_net] {
  set cell [[[$iterm getInst] getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
    error "scan_enable: [$trunk_net getName] is already buffered at [[$iterm getInst] getName]"
  }
  lassign [centre $iterm] x y
  lappend nodes [list $iterm $x $y]
}
set sink_count [llength $nodes]
puts "scan_enable: $sink_count test enables behind [$port_buffer getName]"

# tree
# Leaves take groups of at most eight sinks by location, and every level
# above groups the buffers below it again, until one root is left for the
# port buffer to drive. A root beside the sinks' centre keeps the port
# buffer's net to one load, where eight top buffers spread over the die gave
# it a slew of 1.55 ns at typical.
set level 1
set buffers {}
while {[llength $nodes] > 1} {
  set parts [expr {int(ceil([llength $nodes] / double($SCAN_EN_FANOUT)))}]
  set groups [split_nodes $nodes $parts $SCAN_EN_FANOUT]
  if {$level <= [llength $SCAN_EN_SPANS]} {
    set groups [narrow_groups $groups [expr {[lindex $SCAN_EN_SPANS $level-1] * $dbu}]]
  }
  set cell [lindex $SCAN_EN_CELLS [expr {min($level, [llength $SCAN_EN_CELLS]) - 1}]]
  set next {}
  set index 0
  foreach group $groups {
    incr index
    lassign [centroid $group] x y
    set buffer [new_buffer scan_en_${level}_$index $cell $x $y]
    set net [signal_net scan_en_net_${level}_$index]
    [pin_of $buffer X] connect $net
    foreach node $group { move_load [lindex $node 0] $net }
    [pin_of $buffer A] connect $trunk_net
    dict lappend buffers $level $buffer
    lappend next [list [pin_of $buffer A] {*}[centre [pin_of $buffer A]]]
  }
  puts "scan_enable: level $level, [llength $groups] buffers of $cell"
  set nodes $next
  incr level
}
set levels [expr {$level - 1}]
detailed_placement
estimate_parasitics -placement

# network members
proc network_cells {} {
  lassign [scan_enable_network] - insts -
  return $insts
}
proc network_nets {} {
  lassign [scan_enable_network] nets - -
  return $nets
}

# sizes
# A driver whose net reaches a pin slower than its aim at typical takes the
# next size, up to the largest. The test enables have the clock pins' aim.
# The upper levels span up to a millimetre on the default rule, whose wire
# alone slows an edge by several tenths of a nanosecond there, and have the
# flow's slew bound.
lassign $SCAN_EN_SLEW_AIMS sink_aim upper_aim
proc leaf_net {net} {
  foreach iterm [loads_of $net] {
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set_max_transition $sink_aim [current_design]
for {set round 1} {$round <= [llength $SCAN_EN_SIZES]} {incr round} {
  set nets [lmap net [network_nets] { $net getName }]
  set slow_pins {}
  with_output_to_variable text { report_check_types -max_slew -violators -corner typ }
  foreach line [split $text \n] {
    if {[regexp {^(\S+)/(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name slew]} {
      lappend slow_pins $inst_name $pin_name $slew
    }
  }
  set resized {}
  foreach {inst_name pin_name slew} $slow_pins {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || $inst eq ""} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || $net eq "" || [$net getName] ni $nets} continue
    if {![leaf_net $net] && $slew <= $upper_aim} continue
    set driver [[driver_of $net] getInst]
    set pin $inst_name/$pin_name
    if {[dict exists $resized [$driver getName]]} continue
    set cell [[$driver getMaster] getName]
    set size [lsearch $SCAN_EN_SIZES $cell]
    if {$size < 0 || $size == [llength $SCAN_EN_SIZES] - 1} {
      error "scan_enable: [$net getName] reaches $pin at [format %.3f $slew] ns at typical, and $cell is the largest"
    }
    set kept [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster [master [lindex $SCAN_EN_SIZES $size+1]]
    $driver setDoNotTouch $kept
    dict set resized [$driver getName] $slew
  }
  puts "scan_enable: sizes round $round, [dict size $resized] drivers enlarged"
  if {![dict size $resized]} break
  detailed_placement
  estimate_parasitics -placement
}
if {[dict size $resized]} { error "scan_enable: slews still over the aim after $round rounds" }

# worst slew of each level at typical and slow, the port buffer's net last
set nets [lmap net [network_nets] { $net getName }]
set_max_transition 0.01 [current_design]
foreach corner {typ slow} {
  with_output_to_variable text { report_check_types -max_slew -violators -corner $corner }
  set worst {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> inst_name pin_name slew]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || $inst eq ""} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || $net eq "" || [$net getName] ni $nets} continue
    set net_level [expr {[string match scan_en_net_* [$net getName]] ? [lindex [split [$net getName] _] 3] : $levels + 1}]
    if {![dict exists $worst $net_level] || [dict get $worst $net_level] < $slew} { dict set worst $net_level $slew }
  }
  dict for {net_level slew} [lsort -stride 2 -integer -index 0 $worst] {
    set label [expr {$net_level > $levels ? "port buffer's net" : "level $net_level nets"}]
    puts [format "scan_enable: %s, slew up to %.3f ns at %s" $label $slew $corner]
  }
}
set_max_transition $REPAIR_MAX_SLEW [current_design]

# delays from the pin to each sink, the shortest at fast and the longest at slow
proc sink_delays {side} {
  set delays {}
  foreach path_end [sta::find_timing_paths -from [get_ports scan_en] -path_delay $side \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    set path [$path_end path]
    dict set delays [sta::sta_to_db_pin [$path pin]] [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
  }
  if {[dict size $delays] != $::sink_count} {
    error "scan_enable: [dict size $delays] timed paths from scan_en for $::sink_count sinks"
  }
  return $delays
}

# sinks below each branch head
proc sinks_below {inst} {
  set sinks {}
  set queue [list [[$inst findITerm X] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [loads_of $net] {
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
        lappend queue [[$load findITerm [expr {[$load findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# hold at fast
# A branch whose nearest sink is reached sooner than the hold window gets a
# delay cell in front of its head, the smallest that covers the shortfall,
# and at most two of them.
set delay_level [expr {min($SCAN_EN_DELAY_LEVEL, $levels)}]
set heads [dict get $buffers $delay_level]
set branch_sinks {}
foreach head $heads { dict set branch_sinks [$head getName] [sinks_below $head] }
set added {}
for {set round 1} {$round <= 2 * [llength $SCAN_EN_DELAY_CELLS]} {incr round} {
  set delays [sink_delays min]
  set short {}
  foreach head $heads {
    set name [$head getName]
    set nearest [tcl::mathfunc::min {*}[lmap pin [dict get $branch_sinks $name] { dict get $delays $pin }]]
    if {$nearest < $SCAN_EN_MIN_DELAY} { dict set short $name $nearest }
  }
  if {![dict size $short]} break
  dict for {name nearest} $short {
    set head [$block findInst $name]
    set chain [expr {[dict exists $added $name] ? [dict get $added $name] : {}}]
    set last [lindex $chain end]
    set size [expr {$last eq "" ? -1 : [lsearch $SCAN_EN_DELAY_CELLS [[$last getMaster] getName]]}]
    if {$last ne "" && $size < [llength $SCAN_EN_DELAY_CELLS] - 1} {
      $last swapMaster [master [lindex $SCAN_EN_DELAY_CELLS $size+1]]
    } elseif {[llength $chain] < 2} {
      lassign [$head getLocation] x y
      set delay [new_buffer ${name}_delay_[llength $chain] [lindex $SCAN_EN_DELAY_CELLS 0] $x $y]
      set net [signal_net ${name}_delay_net_[llength $chain]]
      set input [[$head findITerm A] getNet]
      move_load [$head findITerm A] $net
      [pin_of $delay X] connect $net
      [pin_of $delay A] connect $input
      dict lappend added $name $delay
    } else {
      error "scan_enable: branch $name reaches its nearest sink at [format %.3f $nearest] ns at fast with two delay cells"
    }
    puts [format "scan_enable: delay round %d, %s nearest sink at %.3f ns" $round $name $nearest]
  }
  detailed_placement
  estimate_parasitics -placement
}
if {[dict size $short]} { error "scan_enable: [dict size $short] branches still short of hold after $round rounds" }

# results
set shortest [tcl::mathfunc::min {*}[dict values [sink_delays min]]]
set longest [tcl::mathfunc::max {*}[dict values [sink_delays max]]]
set cells [network_cells]
set delay_cells [llength [lsearch -all -regexp [lmap inst $cells { [$inst getMaster] getName }] {dlygate}]]
set depth [expr {$levels + 1 + [tcl::mathfunc::max 0 {*}[lmap chain [dict values $added] { llength $chain }]]}]
puts [format "scan_enable: %d sinks, %d cells (%d delay cells, port buffer included) in %d levels, delay %.3f ns at fast to %.3f ns at slow" \
  $sink_count [llength $cells] $delay_cells $depth $shortest $longest]
if {$longest > $SCAN_EN_MAX_DELAY} {
  error "scan_enable: the farthest sink at [format %.3f $longest] ns at slow, over the $SCAN_EN_MAX_DELAY ns budget"
}
check_placement -verbose

write_db $out/3_2_scan_enable.odb
write_def $out/3_2_scan_enable.def
