# Splits the insertion delay of each clock in one mode into trunk, hub, tree
# and bank clock gate, at the earliest and the latest sink and at the earliest
# and latest sink behind a gate, at one corner. Exits 1 when a path can't be
# traced back to its clock pin.

set mode $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {$corner eq "slow"} {
  read_liberty $::env(LIB_SLOW)
  read_liberty $::env(SRAM_LIB_SLOW)
} else {
  read_liberty $::env(LIB_FAST)
  read_liberty $::env(SRAM_LIB_FAST)
}
source flow/settings.tcl
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/$::env(TOP)_$mode.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0
source $::env(RC_FILE)
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_route"} {
  source flow/global_route_settings.tcl
  global_route
  estimate_parasitics -global_routing
} else {
  # the kit's via resistance, as sign-off extracts (flow/cut_resistance.tcl)
  source flow/cut_resistance.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# Arrival of the rising source edge at a pin. The falling source edge arrives
# half a period later, so the earlier of the two transitions is the one.
proc arrival {pin} {
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} { lappend times $value }
  }
  if {![llength $times]} { return "" }
  return [tcl::mathfunc::min {*}$times]
}

# The input that passes the clock: a bank gate's clock pin, a mux's selected
# input, else the one clock input that case analysis leaves free.
proc clock_input {cell} {
  if {[get_property $cell ref_name] eq $::CLOCK_GATE_CELL} {
    return [get_pins [get_full_name $cell]/CLK]
  }
  if {[string match sg13g2_mux2_* [get_property $cell ref_name]]} {
    set select [sta::pin_sim_logic_value [get_pins [get_full_name $cell]/S]]
    if {$select eq "0"} { return [get_pins [get_full_name $cell]/A0] }
    if {$select eq "1"} { return [get_pins [get_full_name $cell]/A1] }
    return ""
  }
  set found ""
  foreach input [get_pins -of_objects $cell -filter "direction==input"] {
    if {![llength [get_property $input clocks]]} continue
    if {[sta::pin_sim_logic_value $input] in {0 1}} continue
    if {$found ne ""} { return "" }
    set found $input
  }
  return $found
}

# stages from the clock pin to a sink, as {cell master arrival-at-output}
proc trace_sink {sink_name} {
  set pin [get_pins $sink_name]
  set stages {}
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {$driver eq ""} {
      set port [get_ports -of_objects $net]
      if {$port eq ""} { return "" }
      return [list [get_name $port] [lreverse $stages]]
    }
    set cell [get_cells -of_objects $driver]
    lappend stages [list [get_full_name $cell] [get_property $cell ref_name] [arrival $driver]]
    set pin [clock_input $cell]
    if {$pin eq ""} { return "" }
  }
  return ""
}

# latest and earliest sink of a clock, from the timer's latency tables
proc extreme_sinks {clock} {
  with_output_to_variable text [list report_clock_latency -clock $clock -digits 3]
  set latest ""; set latest_time -1e9
  set earliest ""; set earliest_time 1e9
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(-?[\d.]+)\s{2,}network latency (\S+)$} $line -> value pin] && $value < $earliest_time} {
      set earliest_time $value; set earliest $pin
    } elseif {[regexp {^\s+(-?[\d.]+) network latency (\S+)$} $line -> value pin] && $value > $latest_time} {
      set latest_time $value; set latest $pin
    }
  }
  return [list $earliest $earliest_time $latest $latest_time]
}

# Register clock pins behind a net, through the buffers of a gate's leaf
proc gated_pins {net} {
  set pins {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell [get_cells -of_objects $load]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
      set below [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/X]]
      if {$below ne ""} { lappend pins {*}[gated_pins $below] }
    } else {
      lappend pins $load
    }
  }
  return $pins
}

# Earliest and latest register clock pin of a clock behind the bank gates,
# as {kind pin ""} pairs. A gate that takes the clock and passes it to no
# register is an error.
proc gated_extremes {clock} {
  set earliest ""; set earliest_time 1e9
  set latest ""; set latest_time -1e9
  foreach gate [get_cells -quiet -filter "ref_name==$::CLOCK_GATE_CELL" *] {
    set name [get_full_name $gate]
    if {$clock ni [lmap found [get_property [get_pins $name/CLK] clocks] { get_name $found }]} continue
    set passed 0
    set output [get_nets -quiet -of_objects [get_pins $name/GCLK]]
    foreach load [expr {$output eq "" ? {} : [gated_pins $output]}] {
      if {![get_property $load is_register_clock]} continue
      if {$clock ni [lmap found [get_property $load clocks] { get_name $found }]} continue
      set time [arrival $load]
      if {$time eq ""} continue
      incr passed
      if {$time < $earliest_time} { set earliest_time $time; set earliest [get_full_name $load] }
      if {$time > $latest_time} { set latest_time $time; set latest [get_full_name $load] }
    }
    if {!$passed} {
      puts "breakdown ERROR $::mode $clock: clock gate $name passes the clock to no register"
      incr ::failures
    }
  }
  if {$earliest eq ""} { return {} }
  return [list earliest_gated $earliest "" latest_gated $latest ""]
}

set failures 0
puts [format "breakdown %-6s %-4s %-8s %-14s %7s %7s %7s %7s %7s  %s" mode corner clock sink trunk hub tree gate total stages]
foreach clock_object [all_clocks] {
  set clock [get_name $clock_object]
  lassign [extreme_sinks $clock] earliest earliest_time latest latest_time
  set sinks [concat [list earliest $earliest $earliest_time latest $latest $latest_time] [gated_extremes $clock]]
  foreach {kind sink reported} $sinks {
    set traced [trace_sink $sink]
    if {$traced eq ""} {
      puts "breakdown ERROR $mode $clock: can't trace $sink to a clock pin"
      incr failures
      continue
    }
    lassign $traced port stages
    if {[info exists ::env(DETAIL)]} {
      foreach stage $stages {
        lassign $stage name master time
        puts [format "  stage %-40s %-16s %7.3f" $name $master $time]
      }
    }
    set sink_time [arrival [get_pins $sink]]

    # The hub's cells split the path; a hub register's path is all trunk.
    # A bank gate counts its own cell delay, and its wires stay in the tree.
    set trunk_end 0.0; set hub_end ""; set counts [dict create trunk 0 hub 0 tree 0 gate 0]
    set part trunk
    set gate_time 0.0
    foreach stage $stages {
      lassign $stage name master time
      if {$master eq $CLOCK_GATE_CELL} {
        dict incr counts gate
        set gate_time [expr {$gate_time + $time - [arrival [clock_input [get_cells $name]]]}]
        continue
      }
      if {[string match u_clock_hub.* $name] && $part ne "tree"} {
        set part hub
      } elseif {$part eq "hub"} {
        set part tree
      }
      dict incr counts $part
      if {$part eq "trunk"} { set trunk_end $time }
      if {$part eq "hub"} { set hub_end $time }
    }
    # trunk ends at the input of the first hub cell: take the wire into it as trunk
    set first_hub [lsearch -index 0 -glob $stages u_clock_hub.*]
    if {$first_hub >= 0} {
      set trunk_end [arrival [clock_input [get_cells [lindex $stages $first_hub 0]]]]
      set hub_time [expr {$hub_end - $trunk_end}]
      set tree_time [expr {$sink_time - $hub_end - $gate_time}]
    } else {
      set trunk_end [expr {$sink_time - $gate_time}]
      set hub_time 0.0
      set tree_time 0.0
    }
    set timer [expr {$reported eq "" ? "" : [format ", timer %.3f" $reported]}]
    puts [format "breakdown %-6s %-4s %-8s %-14s %7.3f %7.3f %7.3f %7.3f %7.3f  %d+%d+%d+%d  %s (%s%s)" \
      $mode $corner $clock $kind $trunk_end $hub_time $tree_time $gate_time $sink_time \
      [dict get $counts trunk] [dict get $counts hub] [dict get $counts tree] [dict get $counts gate] $sink $port $timer]
  }
}
exit [expr {$failures ? 1 : 0}]
