# Holds the routed trees of hazelnut_ldb to the specification's skew and
# insertion targets in one mode, at both corners. Exits 1 on any miss.

set mode $::env(MODE)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_db $::env(DB)
set ::clock_tree_built 1

# targets from the specification
set max_insertion 2.7
set max_skew 0.6

set misses 0
foreach corner {slow fast} {
  if {$corner eq "fast"} {
    read_liberty $::env(LIB_FAST)
    read_liberty $::env(SRAM_LIB_FAST)
  }
  read_sdc constraints/$::env(TOP)_$mode.sdc
  set_propagated_clock [all_clocks]
  # Latency is the tree's own delay, so the on-chip variation derates are taken off.
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  source $::env(RC_FILE)
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

  # The timer's latency report has a table for each pair of source and pin
  # edges, so falling-edge registers are read on the edge that clocks them.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text [list report_clock_latency -clock $name -digits 3]
    set latest 0.0
    set skew 0.0
    foreach line [split $text "\n"] {
      if {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
        set latest [expr {max($latest, $late)}]
      } elseif {[regexp {^\s+(-?[\d.]+) skew$} $line -> spread]} {
        set skew [expr {max($skew, $spread)}]
      }
    }
    set verdict ok
    if {$latest > $max_insertion || $skew > $max_skew} {
      set verdict MISS
      incr misses
    }
    puts [format "clocks %-4s %-6s %-5s %-8s insertion %.3f ns  skew %.3f ns" $verdict $mode $corner $name $latest $skew]
  }
}
if {$misses} {
  puts "clocks FAIL $misses misses"
  exit 1
}
puts "clocks PASS"
