# Holds the clock trees of hazelnut_ldb to the specification's skew and
# insertion targets in one mode at one corner, and the clock pins to the slew
# limit at the typical corner. Exits 1 on any miss, and on a
# clock whose latency report can't be read.

set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner eq "slow"} {
  read_liberty $::env(LIB_SLOW)
  read_liberty $::env(SRAM_LIB_SLOW)
} elseif {$corner eq "fast"} {
  read_liberty $::env(LIB_FAST)
  read_liberty $::env(SRAM_LIB_FAST)
} elseif {$corner eq "typ"} {
  read_liberty $::env(LIB_TYP)
  read_liberty $::env(SRAM_LIB_TYP)
} else {
  error "clocks: unknown corner $corner"
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/$::env(TOP)_$mode.sdc
set_propagated_clock [all_clocks]

# Latency is the tree's own delay, so the on-chip variation derates are taken off.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
source $::env(RC_FILE)
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  # the kit's via resistance, as sign-off extracts (flow/cut_resistance.tcl)
  source flow/cut_resistance.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}

# targets from the specification, and sign-off's clock-pin slew limit at the
# typical corner
set max_insertion 2.7
set max_skew 0.6
set max_clock_slew 0.150

# The timer's latency report has a table for each pair of source and pin
# edges, so falling-edge registers are read on the edge that clocks them.
set misses 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable text [list report_clock_latency -clock $name -digits 3]
  set latest ""
  set skew ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
      set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    } elseif {[regexp {^\s+(-?[\d.]+) skew$} $line -> spread]} {
      set skew [expr {$skew eq "" ? $spread : max($skew, $spread)}]
    }
  }
  if {$latest eq "" || $skew eq ""} {
    puts "clocks ERROR $mode $corner $name: no latency table in the timer's report"
    incr misses
    continue
  }
  set verdict ok
  if {$latest > $max_insertion || $skew > $max_skew} {
    set verdict MISS
    incr misses
  }
  puts [format "clocks %-4s %-6s %-5s %-8s insertion %.3f ns  skew %.3f ns  (%s)" $verdict $mode $corner $name \
    $latest $skew $parasitics]
}
# Worst slew at a register or macro clock pin. The bank gates have drive
# strength 1, so this is where a gate that drives its registers itself shows.
set worst_slew -1
set worst_pin ""
foreach pin [get_pins -hierarchical * -filter "is_register_clock==1"] {
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value > $worst_slew} {
      set worst_slew $value
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$worst_pin eq ""} {
  puts "clocks ERROR $mode $corner: no clock pin slew could be read"
  incr misses
} else {
  set verdict ok
  if {$corner eq "typ" && $worst_slew > $max_clock_slew} {
    set verdict MISS
    incr misses
  }
  puts [format "clocks %-4s %-6s %-5s clock pin slew %.3f ns at %s (%s)" $verdict $mode $corner $worst_slew $worst_pin $parasitics]
}
if {$misses} {
  puts "clocks FAIL $misses misses"
  exit 1
}
puts "clocks PASS"
