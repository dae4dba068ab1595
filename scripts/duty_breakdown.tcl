# Duty-cycle distortion of each clock branch by stage, in one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner eq "slow"} {
  read_liberty $::env(LIB_SLOW)
  read_liberty $::env(SRAM_LIB_SLOW)
} elseif {$corner eq "fast"} {
  read_liberty $::env(LIB_FAST)
  read_liberty $::env(SRAM_LIB_FAST)
} else {
  puts "duty ERROR unknown corner $corner"
  exit 1
}
source flow/settings.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$::env(TOP)_$mode.sdc"}]
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
source $::env(RC_FILE)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "extracted"} {
  # the kit's via resistance, as sign-off extracts (flow/cut_resistance.tcl)
  source flow/cut_resistance.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
} else {
  puts "duty ERROR unknown parasitics $parasitics"
  exit 1
}

# branches
# Each branch is its clock pin and the hub cells it passes, as
# {name clock gate mux head}. The switch's output is whatever drives the test
# mux, so that other forms of the AND-OR can be measured. A hub branch has a
# head buffer instead.
set hub u_clock_hub
set branches {}
if {$mode eq "mode_a"} {
  lappend branches [list clk_core clk_pll $hub.u_switch.u_gate_pll.u_cell $hub.u_tmux_core ""]
} elseif {$mode eq "mode_b"} {
  lappend branches [list clk_core clk_la $hub.u_switch.u_gate_la.u_cell $hub.u_tmux_core ""]
} else {
  puts "duty ERROR no clk_core branch in mode $mode"
  exit 1
}
lappend branches \
  [list tree_pll clk_pll $hub.u_match_pll.u_gate.u_cell $hub.u_tmux_pll ""] \
  [list tree_la clk_la $hub.u_match_la.u_gate.u_cell $hub.u_tmux_la ""] \
  [list tree_lb clk_lb "" $hub.u_tmux_lb ""] \
  [list hub_pll clk_pll "" "" clkbuf_hub_clk_pll_head] \
  [list hub_la clk_la "" "" clkbuf_hub_clk_la_head] \
  [list hub_lb clk_lb "" "" clkbuf_hub_clk_lb_head]

# The timer's phases follow the later arrival of each edge, as its pulse
# width check does. Unset arrivals come back as a huge number.
proc arrivals {object} {
  set pair {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    lappend pair $value
  }
  return $pair
}

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "duty ERROR $::mode $::corner: no pin $name"
    exit 1
  }
  return $pin
}

# Stretch of the source's high phase at a point, and its own high and low
# phases at an exact 50% source. A point that its clock reaches through an
# inversion rises half a period after its fall.
proc point {clock object} {
  set times [arrivals $object]
  if {$times eq ""} {
    puts "duty ERROR $::mode $::corner $clock: no arrival at [get_full_name $object]"
    exit 1
  }
  lassign $times rise fall
  set period $::periods($clock)
  set half [expr {$period / 2.0}]
  set high [expr {fmod($fall - $rise + 2 * $period, $period)}]
  if {$rise <= $fall} {
    return [list $rise [expr {$fall - $half}] [expr {$high - $half}] $high [expr {$period - $high}] 0]
  }
  return [list [expr {$rise - $half}] $fall [expr {$half - $high}] $high [expr {$period - $high}] 1]
}

# Register and macro clock pins below a pin, through every cell that passes
# the clock, as {pin gate} with the bank clock gate that the pin is behind
proc sinks_below {pin} {
  set sinks {}
  set front [list [list $pin ""]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item driver gate
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
        if {[get_property $load is_register_clock]} {
          lappend sinks [list $load $gate]
          continue
        }
        if {[sta::pin_sim_logic_value $load] in {0 1}} continue
        set cell [get_cells -of_objects $load]
        set behind [expr {[get_property $cell ref_name] eq $::CLOCK_GATE_CELL ? [get_full_name $cell] : $gate}]
        set outputs {}
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          if {[llength [get_property $output clocks]]} { lappend outputs [list $output $behind] }
        }
        if {![llength $outputs]} {
          puts "duty ERROR $::mode $::corner: clock ends at [get_full_name $load], not a register clock pin"
          exit 1
        }
        lappend next {*}$outputs
      }
    }
    set front $next
  }
  return $sinks
}

foreach clock [all_clocks] {
  set periods([get_name $clock]) [get_property $clock period]
}

set bound 4.0
set reached [dict create]
puts [format "duty %-6s %-4s %s bound %.3f ns, derates off, %s parasitics, database %s" \
  $mode $corner begin $bound $parasitics $::env(DB)]
foreach branch $branches {
  lassign $branch name clock gate mux head
  if {![info exists periods($clock)]} {
    puts "duty ERROR $mode $corner $name: no clock $clock"
    exit 1
  }
  set period $periods($clock)

  # stage boundaries
  set port [get_ports -quiet $clock]
  if {[llength $port] != 1} {
    puts "duty ERROR $mode $corner $name: no port $clock"
    exit 1
  }
  set boundaries [list pin $port]
  if {$head ne ""} {
    lappend boundaries trunk_end [find_pin $head/A]
    set last [find_pin $head/X]
  } elseif {$gate ne ""} {
    set switch [get_pins -quiet -of_objects [get_nets -of_objects [find_pin $mux/A0]] -filter "direction==output"]
    if {[llength $switch] != 1} {
      puts "duty ERROR $mode $corner $name: no single driver of $mux/A0"
      exit 1
    }
    lappend boundaries trunk_end [find_pin $gate/CLK] gate [find_pin $gate/GCLK] \
      switch $switch test_mux [find_pin $mux/X]
    set last [find_pin $mux/X]
  } else {
    lappend boundaries trunk_end [find_pin $mux/A0] test_mux [find_pin $mux/X]
    set last [find_pin $mux/X]
  }
  set stretch [dict create]
  set phases [dict create]
  foreach {label object} $boundaries {
    lassign [point $clock $object] rise fall stretch_here high low
    dict set stretch $label $stretch_here
    dict set phases $label [list $high $low]
    puts [format "duty %-6s %-4s %-8s %-8s %-9s rise %6.3f  fall %6.3f  dcd %+6.3f  %s" \
      $mode $corner $name $clock $label $rise $fall $stretch_here [get_full_name $object]]
  }
  set pin_stretch [dict get $stretch pin]

  # sinks
  set sinks [sinks_below $last]
  if {![llength $sinks]} {
    puts "duty ERROR $mode $corner $name: no register clock pin below [get_full_name $last]"
    exit 1
  }
  set inverted 0
  set gated 0
  set rise_min 1e9; set rise_max -1e9; set fall_min 1e9; set fall_max -1e9
  set stretch_min 1e9; set stretch_max -1e9
  set high_min 1e9; set low_min 1e9
  set sink_stretch {}
  foreach item $sinks {
    lassign $item sink bank
    lassign [point $clock $sink] rise fall stretch_here high low flipped
    incr inverted $flipped
    if {$bank ne ""} { incr gated }
    lappend sink_stretch [list $stretch_here $bank]
    set rise_min [expr {min($rise_min, $rise)}]
    set rise_max [expr {max($rise_max, $rise)}]
    set fall_min [expr {min($fall_min, $fall)}]
    set fall_max [expr {max($fall_max, $fall)}]
    if {$stretch_here < $stretch_min} { set stretch_min $stretch_here; set stretch_min_sink $sink }
    if {$stretch_here > $stretch_max} { set stretch_max $stretch_here; set stretch_max_sink $sink }
    if {$high < $high_min} { set high_min $high; set high_sink $sink }
    if {$low < $low_min} { set low_min $low; set low_sink $sink }
  }
  puts [format "duty %-6s %-4s %-8s %-8s %-9s rise %6.3f to %6.3f  fall %6.3f to %6.3f  dcd %+6.3f to %+6.3f  %d pins, %d inverted, %d behind clock gates, least at %s, most at %s" \
    $mode $corner $name $clock sinks $rise_min $rise_max $fall_min $fall_max $stretch_min $stretch_max \
    [llength $sinks] $inverted $gated [get_full_name $stretch_min_sink] [get_full_name $stretch_max_sink]]

  # bank clock gates
  # Each gate's own share is the stretch at its output less that at its
  # clock pin. The kit's gate passes the rising edge later than the falling
  # one, so it shortens the high phase.
  set gate_share [dict create]
  set gate_stretch_min 1e9; set gate_stretch_max -1e9
  set share_min 1e9; set share_max -1e9
  set gate_high_min 1e9; set gate_low_min 1e9
  set gate_rise_min 1e9; set gate_rise_max -1e9; set gate_fall_min 1e9; set gate_fall_max -1e9
  foreach bank [lsort -unique [lmap item $sinks { lindex $item 1 }]] {
    if {$bank eq ""} continue
    dict set reached $bank 1
    set input_stretch [lindex [point $clock [find_pin $bank/CLK]] 2]
    lassign [point $clock [find_pin $bank/GCLK]] rise fall stretch_here high low
    set share [expr {$stretch_here - $input_stretch}]
    dict set gate_share $bank $share
    set gate_rise_min [expr {min($gate_rise_min, $rise)}]
    set gate_rise_max [expr {max($gate_rise_max, $rise)}]
    set gate_fall_min [expr {min($gate_fall_min, $fall)}]
    set gate_fall_max [expr {max($gate_fall_max, $fall)}]
    if {$stretch_here < $gate_stretch_min} { set gate_stretch_min $stretch_here }
    if {$stretch_here > $gate_stretch_max} { set gate_stretch_max $stretch_here }
    if {$share < $share_min} { set share_min $share; set share_min_gate $bank }
    if {$share > $share_max} { set share_max $share; set share_max_gate $bank }
    if {$high < $gate_high_min} { set gate_high_min $high; set gate_high_at $bank }
    if {$low < $gate_low_min} { set gate_low_min $low; set gate_low_at $bank }
  }
  if {[dict size $gate_share]} {
    puts [format "duty %-6s %-4s %-8s %-8s %-9s rise %6.3f to %6.3f  fall %6.3f to %6.3f  dcd %+6.3f to %+6.3f  %d gates, own share %+6.3f at %s to %+6.3f at %s" \
      $mode $corner $name $clock gates $gate_rise_min $gate_rise_max $gate_fall_min $gate_fall_max \
      $gate_stretch_min $gate_stretch_max [dict size $gate_share] $share_min $share_min_gate $share_max $share_max_gate]
  }

  # The tree's share leaves out the gates' own.
  set reference [dict get $stretch [expr {$head ne "" ? "trunk_end" : "test_mux"}]]
  set tree_min 1e9; set tree_max -1e9
  foreach item $sink_stretch {
    lassign $item stretch_here bank
    set tree [expr {$stretch_here - $reference - ($bank eq "" ? 0.0 : [dict get $gate_share $bank])}]
    set tree_min [expr {min($tree_min, $tree)}]
    set tree_max [expr {max($tree_max, $tree)}]
  }
  set tree_split [format "tree %+6.3f to %+6.3f" $tree_min $tree_max]
  if {[dict size $gate_share]} { append tree_split [format "  gates %+6.3f to %+6.3f" $share_min $share_max] }

  # distortion by stage
  if {$head ne ""} {
    set split [format "trunk %+6.3f  %s" [expr {[dict get $stretch trunk_end] - $pin_stretch}] $tree_split]
  } elseif {$gate ne ""} {
    set split [format "trunk %+6.3f  switch cell %+6.3f (gate %+6.3f, and-or %+6.3f)  test mux %+6.3f  %s" \
      [expr {[dict get $stretch trunk_end] - $pin_stretch}] \
      [expr {[dict get $stretch switch] - [dict get $stretch trunk_end]}] \
      [expr {[dict get $stretch gate] - [dict get $stretch trunk_end]}] \
      [expr {[dict get $stretch switch] - [dict get $stretch gate]}] \
      [expr {[dict get $stretch test_mux] - [dict get $stretch switch]}] $tree_split]
  } else {
    set split [format "trunk %+6.3f  test mux %+6.3f  %s" \
      [expr {[dict get $stretch trunk_end] - $pin_stretch}] \
      [expr {[dict get $stretch test_mux] - [dict get $stretch trunk_end]}] $tree_split]
  }
  puts [format "duty %-6s %-4s %-8s %-8s %-9s %s" $mode $corner $name $clock split $split]

  # phases at an exact 50% source
  # A point stretched by s keeps every phase at the bound while the source's
  # high phase lies between bound - s and period - bound - s. The bound is
  # clk_core's, so the pin clocks' branches give their phases alone.
  set points {}
  foreach label {switch test_mux} {
    if {[dict exists $stretch $label]} { lappend points $label [dict get $stretch $label] [dict get $stretch $label] }
  }
  if {[dict size $gate_share]} { lappend points gates $gate_stretch_min $gate_stretch_max }
  lappend points sinks $stretch_min $stretch_max
  foreach {label lowest highest} $points {
    if {$label eq "sinks"} {
      set high $high_min; set low $low_min
      set where [format "  high at %s, low at %s" [get_full_name $high_sink] [get_full_name $low_sink]]
    } elseif {$label eq "gates"} {
      set high $gate_high_min; set low $gate_low_min
      set where [format "  high at %s, low at %s" $gate_high_at $gate_low_at]
    } else {
      lassign [dict get $phases $label] high low
      set where ""
    }
    set range ""
    if {$name eq "clk_core"} {
      set from [expr {100.0 * ($bound - ($lowest - $pin_stretch)) / $period}]
      set to [expr {100.0 * ($period - $bound - ($highest - $pin_stretch)) / $period}]
      set range [format "  source duty %5.2f%% to %5.2f%%" $from $to]
    }
    puts [format "duty %-6s %-4s %-8s %-8s %-9s high %6.3f  low %6.3f%s%s" \
      $mode $corner $name $clock $label $high $low $range $where]
  }
}

# Every bank gate sits on one of the trees, so a gate that no branch reached
# has lost its clock.
set missed [lmap bank [get_cells -quiet -filter "ref_name==$CLOCK_GATE_CELL" *] {
  if {[dict exists $reached [get_full_name $bank]]} continue
  get_full_name $bank
}]
if {[llength $missed]} {
  puts "duty ERROR $mode $corner: [llength $missed] clock gates on no branch, such as [lindex $missed 0]"
  exit 1
}
puts "duty $mode $corner done"
