# Clock distribution from the pins through the hub to every register

source flow/settings.tcl
source flow/checks.tcl
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)

source flow/libraries.tcl
read_db $out/2_place.odb

# In shift mode clk_tst reaches every root through the hub's test muxes, and
# the pin clocks reach only the hub's own registers.
read_constraints constraints/$::env(TOP)_shift.sdc $reports/3_cts_sdc.log
source $::env(RC_FILE)
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Each falling-edge register gets its own copy of the synthesized clock
# inverter, so the inverters become sinks of the tree.
repair_clock_inverters

source flow/clock_tree.tcl
create_ndr -name $CLOCK_NDR -width $CLOCK_NDR_WIDTH -spacing $CLOCK_NDR_SPACING

# trunks to the hub's centre
set hub_box [lindex [[$block findRegion hub] getBoundaries] 0]
set hub_x [expr {([$hub_box xMin] + [$hub_box xMax]) / 2}]
set hub_y [expr {([$hub_box yMin] + [$hub_box yMax]) / 2}]
foreach port $CLOCK_PORTS {
  set trunk($port) [build_trunk $port $hub_x $hub_y]
}

# a tree under each root
set roots {la lb pll core}
foreach root $roots {
  set root_net [[[$block findInst u_clock_hub.u_tmux_$root] findITerm X] getNet]
  build_tree $root $root_net
}

# the hub's registers on each pin clock
set branch_ports {clk_la clk_lb clk_pll}
foreach port $branch_ports {
  set branch($port) [build_hub_branch hub_$port $trunk($port)]
}
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the roots at the slow corner. In shift every root takes clk_tst, so
# each tree's mean arrival there is its own delay plus one common offset.
# Smaller trees get delay stages between their test mux and their root buffer,
# in two rounds: the first with a high guess of the stage delay, the second
# with the delay measured in the first.
proc root_sinks {root} {
  set pins {}
  foreach leaf [leaf_nets_below [$::block findNet clknet_${root}_root]] {
    lappend pins {*}[get_pins -of_objects [get_nets $leaf] -filter "direction==input"]
  }
  return $pins
}
proc tree_means {} {
  set means {}
  foreach root $::roots {
    lassign [arrival_spread [root_sinks $root]] earliest mean latest
    puts [format "clock tree: %s sinks from %.3f to %.3f ns, mean %.3f" $root $earliest $latest $mean]
    lappend means $root $mean
  }
  return $means
}
set stage_delay $CLOCK_STAGE_DELAY_GUESS
for {set round 1} {$round <= 2} {incr round} {
  set means [tree_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added {}
  foreach root $roots {
    set stages [expr {int(floor(($latest - [dict get $means $root]) / $stage_delay + 0.25))}]
    if {$stages <= 0} continue
    set tmux [$block findInst u_clock_hub.u_tmux_$root]
    lassign [$tmux getLocation] x y
    insert_chain pad_$root [[$tmux findITerm X] getNet] $stages $CLOCK_BRANCH_CELL $x $y
    dict set added $root $stages
    puts [format "clock tree: round %d, %s %.3f ns early, %d stages" $round $root       [expr {$latest - [dict get $means $root]}] $stages]
  }
  if {![dict size $added]} break
  detailed_placement
  estimate_parasitics -placement
  set after [tree_means]
  set delays {}
  dict for {root stages} $added {
    lappend delays [expr {([dict get $after $root] - [dict get $means $root]) / $stages}]
  }
  set stage_delay [expr {[tcl::mathfunc::max {*}$delays]}]
}

# Then pad the early subtrees of all trees against the latest sink.
set latest 0.0
foreach root $roots {
  set latest [expr {max($latest, [lindex [arrival_spread [root_sinks $root]] 2])}]
}
set padded [pad_subtrees $roots $latest $CLOCK_PAD_WINDOW $stage_delay]
detailed_placement
estimate_parasitics -placement
puts "clock tree: $padded padding stages against [format %.3f $latest] ns"
tree_means

# Bring the hub's registers to the middle of their domain's latencies, which
# leaves them inside the tree's spread however routing shifts it. A domain's tree
# is reached from the pin through the hub's cells to the test mux input, then
# has the tree's delay measured from clk_tst at the other input.
set port_root {clk_la la clk_lb lb clk_pll pll}
set stage_delay $CLOCK_DELAY_STAGE_GUESS
for {set round 1} {$round <= 2} {incr round} {
  set added {}
  set means {}
  foreach port $branch_ports {
    if {$branch($port) eq ""} continue
    set root [dict get $port_root $port]
    set tmux u_clock_hub.u_tmux_$root
    lassign [arrival_spread [root_sinks $root]] earliest - latest
    set target [expr {[mean_arrival [get_pins $tmux/A0]] + ($earliest + $latest) / 2 \
                      - [mean_arrival [get_pins $tmux/A1]]}]
    set registers [get_pins -of_objects [get_nets clknet_hub_${port}_leaf_*] -filter "direction==input"]
    set mean [mean_arrival $registers]
    dict set means $port $mean
    set stages [expr {int(floor(($target - $mean) / $stage_delay + 0.25))}]
    puts [format "clock tree: round %d, hub registers on %s at %.3f ns against %.3f, %d stages" \
      $round $port $mean $target [expr {max(0, $stages)}]]
    if {$stages <= 0} continue
    set head [$block findInst clkbuf_hub_${port}_head]
    lassign [$head getLocation] x y
    insert_chain hub_${port}_delay $branch($port) $stages $CLOCK_DELAY_CELL $x $y
    dict set added $port $stages
  }
  if {![dict size $added]} break
  detailed_placement
  estimate_parasitics -placement
  set delays {}
  dict for {port stages} $added {
    set registers [get_pins -of_objects [get_nets clknet_hub_${port}_leaf_*] -filter "direction==input"]
    lappend delays [expr {([mean_arrival $registers] - [dict get $means $port]) / $stages}]
  }
  set stage_delay [expr {[tcl::mathfunc::max {*}$delays]}]
}
check_placement -verbose

# spare flops
# They stay open until their clock pins sit on the tree's leaf nets.
source flow/spares.tcl
mark_spares_dont_touch

report_clock_latency -digits 3
write_db $out/3_1_cts.odb
