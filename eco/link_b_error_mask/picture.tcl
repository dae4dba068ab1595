# Picture of the patch: the used spares and the rerouted nets over the placement

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
foreach net [$block getNets] {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}

# the window round the used spares and the changed registers
set changed [split [string trim [read [open $::env(CHANGED)]]] "\n"]
set boxes {}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] || [string match {u_status.sts_err*[12]*} [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {40 * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] + $margin) / double($dbu)}]

# Only the changed nets' wires are drawn, in yellow, and the used spares in
# magenta.
foreach net [$block getNets] {
  if {[$net getName] ni $changed && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
gui::show {
  select -type Inst -name eco_* -highlight 3
  foreach name $changed { select -type Net -name $name -highlight 2 }
  gui::clear_selections
  save_image -area [list $x0 $y0 $x1 $y1] -resolution 0.1 $::env(PNG)
} false
