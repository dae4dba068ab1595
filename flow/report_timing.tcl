# Slow-corner timing of the placed design in one mode

source flow/checks.tcl
set mode $::env(MODE)
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)

read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_db $out/2_place.odb
read_constraints constraints/$::env(TOP)_$mode.sdc $reports/timing_${mode}_sdc.log
source $::env(RC_FILE)
estimate_parasitics -placement
check_constrained $reports/timing_${mode}_setup.log

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/timing_${mode}_paths.rpt
report_checks -path_delay min -group_path_count 1 -digits 3 > $reports/timing_${mode}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/timing_${mode}_limits.rpt

set summary [open $reports/timing_${mode}.txt w]
puts $summary [format "%-7s setup wns %7.3f ns  tns %9.3f ns  hold wns %7.3f ns" $mode \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  set clock [get_property $path endpoint_clock]
  set group [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
  puts $summary [format "        %-8s worst %7.3f ns  %s -> %s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary
