# Clock hub region at the crossing of the middle channel and the column gap

# The hub feeds four trees that span the whole die, so it sits at the centre of
# the SRAM array, where the longest branch is shortest. The pin trunks reach it
# along the channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# column gap and the channel nearest the middle of the die
set left {}
set right {}
set edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $middle_x} { lappend left [$box xMax] } else { lappend right [$box xMin] }
  lappend edges [list [$box yMin] [$box yMax]]
}
set gap_x [expr {([tcl::mathfunc::max {*}$left] + [tcl::mathfunc::min {*}$right]) / 2}]
set best ""
foreach lower $edges {
  set bottom [lindex $lower 1]
  set top ""
  foreach upper $edges {
    set y [lindex $upper 0]
    if {$y >= $bottom + round($MACRO_CHANNEL * $dbu) && ($top eq "" || $y < $top)} { set top $y }
  }
  if {$top eq "" || $top - $bottom > round($MACRO_CHANNEL * $dbu)} continue
  set centre [expr {($bottom + $top) / 2}]
  if {$best eq "" || abs($centre - $middle_y) < abs([lindex $best 2] - $middle_y)} {
    set best [list $bottom $top $centre]
  }
}
lassign $best channel_bottom channel_top
set half [expr {round($HUB_REGION_WIDTH * $dbu / 2)}]

set region [odb::dbRegion_create $block hub]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$gap_x - $half}] $channel_bottom [expr {$gap_x + $half}] $channel_top
set group [odb::dbGroup_create $region hub]
set members 0
foreach inst [$block getInsts] {
  if {![string match u_clock_hub.* [$inst getName]]} continue
  $group addInst $inst
  incr members
}
puts [format "hub: %d cells in a %.1f x %.1f um region at (%.1f, %.1f)" $members \
  $HUB_REGION_WIDTH [expr {double($channel_top - $channel_bottom) / $dbu}] \
  [expr {double($gap_x - $half) / $dbu}] [expr {double($channel_bottom) / $dbu}]]
