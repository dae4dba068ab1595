# Timing of one stage in one mode, at both corners

source flow/checks.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)
set name ${stage}_$mode

source flow/libraries.tcl
read_db $out/$stage.odb
if {[info exists ::env(CLOCKS_BUILT)]} {
  set ::clock_tree_built 1
}
read_constraints constraints/$::env(TOP)_$mode.sdc $reports/${name}_sdc.log
if {[info exists ::env(CLOCKS_BUILT)]} {
  set_propagated_clock [all_clocks]
}
source $::env(RC_FILE)
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  extracted {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  }
}
check_constrained $reports/${name}_setup.log

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 -corner slow > $reports/${name}_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 -corner fast > $reports/${name}_hold.rpt
report_checks -path_delay min -group_path_count 1 -digits 3 -corner slow >> $reports/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_limits.rpt
if {[info exists ::env(CLOCKS_BUILT)]} {
  report_clock_latency -digits 3 -corner slow > $reports/${name}_clocks.rpt
  report_clock_skew -digits 3 -corner slow >> $reports/${name}_clocks.rpt
}

set summary [open $reports/${name}.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-7s %-5s setup wns %7.3f ns  tns %9.3f ns  hold wns %7.3f ns" $mode $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -corner slow] {
  set clock [get_property $path endpoint_clock]
  set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  puts $summary [format "        %-8s worst %7.3f ns  %s -> %s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary
