# SRAM array: two columns of five rows in the middle of the core

# All SRAM pins are on one long edge (south in R0). Rows 0 and 1, and rows 2
# and 3, turn their pin edges towards the channel between them, and row 4
# faces north into the logic above the array. The SRAMs take the slots in
# name order, bank by bank, and the tenth slot, at the top of the east column,
# stays empty beside the keep-out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set srams [lsort [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]]
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# rows from south to north: orientation and gap below
set rows {
  {MX 0}
  {R0 channel}
  {MX back}
  {R0 channel}
  {MX back}
}
set gap [dict create 0 0 channel $MACRO_CHANNEL back $MACRO_BACK_GAP]
set array_width [expr {2 * $sram_width + $MACRO_COLUMN_GAP}]
set array_height [expr {5 * $sram_height + 2 * $MACRO_CHANNEL + 2 * $MACRO_BACK_GAP}]

# Centre the array and its north channel in the core, on the row and site grid.
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set x0 [expr {$core_x + round(((double([$core dx]) / $dbu - $array_width) / 2) / $site_width) * $site_width}]
set y0 [expr {$core_y + round(((double([$core dy]) / $dbu - $array_height - $MACRO_CHANNEL) / 2) / $row_height) * $row_height}]

set slot 0
set y $y0
foreach row $rows {
  lassign $row orient below
  set y [expr {$y + [dict get $gap $below]}]
  foreach column {0 1} {
    if {$slot >= [llength $srams]} break
    set x [expr {$x0 + $column * ($sram_width + $MACRO_COLUMN_GAP)}]
    place_macro -macro_name [lindex $srams $slot] -location [list $x $y] -orientation $orient -exact
    incr slot
  }
  set y [expr {$y + $sram_height}]
}
foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}
puts [format "macros: %d SRAMs in a %.2f x %.2f um array at (%.2f, %.2f)" [llength $srams] $array_width $array_height $x0 $y0]
