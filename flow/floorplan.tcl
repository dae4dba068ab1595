# Floorplan: die from the netlist's area, SRAM array, PLL keep-out, pins and grid

source flow/settings.tcl
source flow/checks.tcl
set top $::env(TOP)
set out $::env(LAYOUT_DIR)
set reports $::env(REPORT_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
read_verilog $::env(SYNTH_DIR)/$top.v
link_design $top

source flow/scan_swap.tcl

# die size
# The outline was fixed at RTL freeze by solving the 4:3 die for the target
# utilization, with the keep-out square of a sixth of the die width taken off
# the core. That solve still runs on the current netlist, but only to report
# the utilization in the frozen outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
proc free_area {width} {
  set side [expr {$width * $::PLL_KEEPOUT_SHARE}]
  return [expr {($width - 2 * $::CORE_MARGIN) * ($width * $::CORE_ASPECT_RATIO - 2 * $::CORE_MARGIN)
    - ($side - $::CORE_MARGIN) ** 2}]
}
set needed [expr {($cell_area + $macro_area) / ($CORE_UTILIZATION / 100.0)}]
set low 100.0
set high 10000.0
while {$high - $low > 0.01} {
  set width [expr {($low + $high) / 2}]
  if {[free_area $width] < $needed} { set low $width } else { set high $width }
}
lassign $DIE_SIZE die_width die_height
puts [format "floorplan: this netlist alone would need a die %.2f um wide; the frozen outline is %.2f x %.2f um, at %.2f%% utilization" \
  $high $die_width $die_height [expr {100 * ($cell_area + $macro_area) / [free_area $die_width]}]]

foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $PLACE_SITE]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {ceil($CORE_MARGIN / $site_width) * $site_width}]
set margin_y [expr {ceil($CORE_MARGIN / $row_height) * $row_height}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
foreach {length step} [list $core_width $site_width $core_height $row_height] {
  if {abs($length / $step - round($length / $step)) > 1e-6} {
    error "floorplan: the core side $length um is not a whole number of $step um steps"
  }
}
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# routing tracks
# Metal1 to Metal5 get the cells' own grid in both directions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# PLL keep-out
# No cells, signal routes or grid in the north-east square: a placement
# blockage and routing obstructions on every layer the block uses.
set keepout_side [expr {ceil($die_width * $PLL_KEEPOUT_SHARE / $site_width) * $site_width}]
set keepout [list [expr {round(($die_width - $keepout_side) * $dbu)}] [expr {round(($die_height - $keepout_side) * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach name {Metal1 Metal2 Metal3 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$keepout
}

# clk_pll's pin meets the keep-out's south side (flow/pins.tcl). The router
# reads a pin that touches an obstruction as a short, so the obstruction on the
# pin's layer leaves a notch of one spacing round the pin's top edge. The notch
# is too small to hold a wire.
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set pll_pin_x [expr {round(($keepout_x0 / double($dbu) + $PLL_PIN_INSET) / 0.48) * 0.48}]
set pin_layer [[ord::get_db_tech] findLayer $PLL_PIN_LAYER]
set notch_x0 [expr {round(($pll_pin_x - [lindex $PLL_PIN_SIZE 0] / 2) * $dbu) - [$pin_layer getSpacing]}]
set notch_x1 [expr {round(($pll_pin_x + [lindex $PLL_PIN_SIZE 0] / 2) * $dbu) + [$pin_layer getSpacing]}]
set notch_y1 [expr {$keepout_y0 + [$pin_layer getSpacing]}]
odb::dbObstruction_create $block $pin_layer $keepout_x0 $notch_y1 $keepout_x1 $keepout_y1
odb::dbObstruction_create $block $pin_layer $keepout_x0 $keepout_y0 $notch_x0 $notch_y1
odb::dbObstruction_create $block $pin_layer $notch_x1 $keepout_y0 $keepout_x1 $notch_y1
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, keep-out %.2f um square" \
  $die_width $die_height $core_width $core_height $keepout_side]
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

source flow/macros.tcl
source flow/hub.tcl

# rows
# Rows stop at the macros and at the keep-out. The grid has no rail inside the
# keep-out, so a row whose top rail would reach into it stops there too
# (release 2.0's first floorplan: a row that ended on the keep-out's south
# side ran on under it, and its cells there had no VSS).
cut_rows -halo_width_x $MACRO_ROW_HALO_X -halo_width_y $MACRO_ROW_HALO
set rail_reach [expr {round($PDN_RAIL_WIDTH / 2 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + $rail_reach <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0]} continue
  set sites [expr {([lindex $keepout 0] - [$box xMin]) / [$site getWidth]}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

source flow/pins.tcl
source flow/pdn.tcl

# checks
read_constraints $::env(FLOW_SDC) $reports/1_floorplan_sdc.log
check_constrained $reports/1_floorplan_setup.log
check_macros
check_supplies

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
