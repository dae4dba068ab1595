# Register power split into clock pins and data, on the inputs of a sign-off
# power run (RUN_DIR). Writes clock_share.tsv and power.txt to OUT_DIR.

set run $::env(RUN_DIR)
set out $::env(OUT_DIR)
set lib_typ [expr {[info exists ::env(LIB_TYP)] ? $::env(LIB_TYP)
  : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"}]
set inputs [list $lib_typ $run/power/macro0.lib $run/layout/final.odb \
  $run/parasitics/typ_1p20V_25C.spef $run/power/ports.sdc $run/activity/activity.tcl]
foreach file $inputs {
  if {![file readable $file]} {
    puts "Error: missing input $file"
    exit 1
  }
}
file mkdir $out

# design, parasitics and activity as in the sign-off run
read_liberty $lib_typ
read_liberty $run/power/macro0.lib
read_db $run/layout/final.odb
read_spef $run/parasitics/typ_1p20V_25C.spef
read_sdc $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# register cells: a register clock pin, and not a memory
set register_cells {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_memory]} continue
  foreach port [get_lib_pins -of_objects $cell] {
    if {[get_property $port is_register_clock]} {
      dict set register_cells [get_name $cell] 1
      break
    }
  }
}

set registers {}
foreach inst [get_cells *] {
  if {[dict exists $register_cells [get_property $inst ref_name]]} { lappend registers $inst }
}
if {![llength $registers]} {
  puts "Error: no register found in $run/layout/final.odb"
  exit 1
}

proc power_of {inst} {
  return [sta::instance_power $inst [sta::cmd_scene]]
}

set report $out/power.txt
set file [open $report w]
puts $file "sign-off activity"
close $file
report_power -digits 6 >> $report
set before {}
foreach inst $registers { dict set before [get_full_name $inst] [power_of $inst] }

# Data pins are D, SCD and every output. Each keeps its static probability,
# because the clock pin's energy in the Liberty depends on the state of D, Q
# and Q_N; only the toggle density goes to zero. All duties are read before
# the first change, since every change makes the next read propagate the
# activities of the whole design again.
set data_pins {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set port [get_property $pin lib_pin_name]
    if {[get_property $pin direction] ne "output" && $port ni {D SCD}} continue
    lappend data_pins $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $data_pins {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set held [expr {[llength $data_pins] / 2}]

set file [open $report a]
puts $file "\ndata pins of the registers held still ($held pins)"
close $file
report_power -digits 6 >> $report

# per register, in watts
set table [open $out/clock_share.tsv w]
puts $table "instance\tcell\ttotal_w\tclock_pin_w\tleakage_w\tdata_w"
set sums {0.0 0.0 0.0 0.0}
foreach inst $registers {
  set name [get_full_name $inst]
  set total [lindex [dict get $before $name] 3]
  lassign [power_of $inst] internal switching leakage
  set clock_pin [expr {$internal + $switching}]
  set data [expr {$total - $clock_pin - $leakage}]
  puts $table [join [list [string map {\\ {}} $name] [get_property $inst ref_name] \
    $total $clock_pin $leakage $data] \t]
  set sums [lmap sum $sums value [list $total $clock_pin $leakage $data] { expr {$sum + $value} }]
}
close $table

lassign $sums total clock_pin leakage data
puts [format "registers %d, data pins held %d" [llength $registers] $held]
puts [format "register power %.4f mW: clock pins %.4f mW, data %.4f mW, leakage %.4f mW" \
  [expr {$total * 1e3}] [expr {$clock_pin * 1e3}] [expr {$data * 1e3}] [expr {$leakage * 1e3}]]
