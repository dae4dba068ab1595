# Slack of one mode at one corner by endpoint class, and the scan_en network

source flow/checks.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set run $::env(SIGNOFF_RUN)
set out $::env(OUT)

# the routed database with sign-off's parasitics, one corner loaded
switch $corner {
  slow {
    set libs [list $::env(LIB_SLOW) $::env(SRAM_LIB_SLOW)]
    set spef $run/parasitics/slow_1p08V_125C.spef
  }
  fast {
    set libs [list $::env(LIB_FAST) $::env(SRAM_LIB_FAST)]
    set spef $run/parasitics/fast_1p32V_m40C.spef
  }
  default { error "timing_classes: unknown corner $corner" }
}
foreach path [list $::env(DB) $spef] {
  if {![file exists $path]} { error "timing_classes: no $path" }
}
foreach lib $libs { read_liberty $lib }
read_db $::env(DB)
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/$::env(TOP)_$mode.sdc $out/timing_classes_${mode}_${corner}_sdc.log
set_propagated_clock [all_clocks]

# endpoint classes
proc endpoint_class {path_end} {
  if {[$path_end is_gated_clock]} { return gating }
  set role [$path_end check_role]
  if {$role in {recovery removal}} { return reset }
  set pin [$path_end pin]
  if {[$path_end is_output_delay]} { return port }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set pin_name [get_property $pin lib_pin_name]
  set launch [get_property $path_end startpoint_clock]
  if {$launch ne "" && [get_name $launch] in {clk_pll clk_la clk_lb}
      && [get_name [$path_end target_clk]] eq "clk_tst"} {
    return hub
  }
  if {[string match sg13g2_sdfrbp* $cell] && $pin_name eq "SCE"} { return scan_enable }
  if {[string match sg13g2_slgcp* $cell] && $pin_name eq "SCE"} { return gate_test }
  if {[string match sg13g2_slgcp* $cell] && $pin_name eq "GATE"} { return gate_enable }
  return other
}

set classes {scan_enable gate_test gate_enable hub gating reset port other}
set report [open $out/timing_classes_${mode}_${corner}.txt w]
set paths $out/timing_classes_${mode}_${corner}.rpt
file delete $paths
foreach side {max min} {
  set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  foreach class $classes {
    set count($class) 0
    set worst($class) ""
  }
  foreach path_end $ends {
    set class [endpoint_class $path_end]
    incr count($class)
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
      set worst($class) [list $slack [get_full_name [$path_end pin]] [$path_end check_role]]
    }
  }
  foreach class $classes {
    if {$count($class) == 0} {
      puts $report [format "classes %-7s %-4s %-5s %-11s endpoints %6d" $mode $corner $side $class 0]
      continue
    }
    lassign $worst($class) slack pin role
    if {$class ne "port"} {
      report_checks -path_delay $side -to [get_pins $pin] -digits 3 -fields {fanout} >> $paths
    }
    puts $report [format "classes %-7s %-4s %-5s %-11s endpoints %6d  worst %8.3f ns  %s at %s" \
      $mode $corner $side $class $count($class) $slack $role $pin]
  }
}

# scan_en network as built: buffer levels and delay to the SE and SCE pins
set levels 0
set buffers 0
set nets [list [get_nets -of_objects [get_ports scan_en]]]
set sinks {}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        incr buffers
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  if {[llength $next] > 0} { incr levels }
  set nets $next
}
foreach side {max min} {
  set delays {}
  foreach path_end [sta::find_timing_paths -from [get_ports scan_en] -path_delay $side \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    set path [$path_end path]
    lappend delays [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
  }
  if {[llength $delays] == 0} { error "timing_classes: no timed path from scan_en" }
  set delays [lsort -real $delays]
  puts $report [format "scan_en %-7s %-4s %-3s %d sinks timed, %d buffers and inverters in %d levels, delay %.3f to %.3f ns" \
    $mode $corner $side [llength $delays] $buffers $levels [lindex $delays 0] [lindex $delays end]]
}
close $report
puts "timing_classes: $out/timing_classes_${mode}_${corner}.txt, [llength $sinks] scan_en sinks"
