# Worst paths through the patch's gates in one mode, setup at the slow corner
# and hold at the fast one

source flow/checks.tcl
set mode $::env(MODE)
set out $::env(ECO_LAYOUT_DIR)
set reports $out/reports

source flow/libraries.tcl
read_db $out/6_eco.odb
set ::clock_tree_built 1
read_constraints constraints/$::env(TOP)_$mode.sdc $reports/patch_${mode}_sdc.log
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing

set pins {}
foreach inst [get_cells eco_*] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] { lappend pins $pin }
}
if {![llength $pins]} { error "report_patch: no used spares" }

set report [open $reports/patch_$mode.rpt w]
foreach pin $pins {
  set name [get_full_name $pin]
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
    if {![llength $paths]} {
      puts "patch: $mode $corner $delay $name untimed"
      continue
    }
    set path [lindex $paths 0]
    set line [format "patch: %-6s %-4s %s %-22s slack %7.3f ns  %s -> %s" $mode $corner $delay $name \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $report $line
  }
}
close $report
with_output_to_variable text {
  report_checks -through [lindex $pins 0] -path_delay max -corner slow -fields {slew cap} -digits 3
}
set file [open $reports/patch_${mode}_paths.rpt w]
puts $file $text
foreach pin [lrange $pins 1 end] {
  puts $file [with_output_to_variable text { report_checks -through $pin -path_delay max -corner slow -fields {slew cap} -digits 3 }]
}
close $file
