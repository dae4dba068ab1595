# Pins by edge, in the order of the data flow

# West: link A in the north half and link B in the south half, lane by lane
# (samples then codes). East: the PPI just below the keep-out. South: resets,
# mode, status and test ports. North: none. The link clocks sit at the inner
# ends of their runs and clk_tst on the south edge under the hub, nearest the
# hub. clk_pll sits on the keep-out's own south side, next to its south-west
# corner, so the PLL inside the keep-out drives it with no wire of the chip's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set keepout_side [expr {ceil($die_width * $PLL_KEEPOUT_SHARE / 0.48) * 0.48}]

proc link_pins {link} {
  set names {}
  for {set lane 0} {$lane < 5} {incr lane} {
    for {set bit [expr {28 * $lane}]} {$bit < 28 * $lane + 28} {incr bit} { lappend names "${link}_smp\[$bit\]" }
    for {set bit [expr {5 * $lane}]} {$bit < 5 * $lane + 5} {incr bit} { lappend names "${link}_code\[$bit\]" }
  }
  return $names
}

# Spread the pins evenly from first to last along an edge, on the layer's tracks.
proc place_edge {names edge layer first last} {
  set pitch [expr {($last - $first) / max(1, [llength $names] - 1)}]
  set track [expr {$edge eq "bottom" ? 0.48 : 0.42}]
  set at $first
  foreach name $names {
    set along [expr {round($at / $track) * $track}]
    switch $edge {
      left   { set location [list 0 $along] }
      right  { set location [list $::die_width $along] }
      bottom { set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $pitch}]
  }
}

set middle [expr {$die_height / 2}]
place_edge [concat [link_pins la] clk_la] left $IO_PLACER_H [expr {$die_height - $IO_CORNER_AVOIDANCE}] [expr {$middle + $IO_CORNER_AVOIDANCE}]
place_edge [concat clk_lb [link_pins lb]] left $IO_PLACER_H [expr {$middle - $IO_CORNER_AVOIDANCE}] $IO_CORNER_AVOIDANCE

set ppi {}
for {set lane 3} {$lane >= 0} {incr lane -1} {
  lappend ppi "ppi_lane_en\[$lane\]" "ppi_req\[$lane\]"
  for {set bit [expr {8 * $lane + 7}]} {$bit >= 8 * $lane} {incr bit -1} { lappend ppi "ppi_data\[$bit\]" }
}
lappend ppi ppi_clk_req ppi_ready
set ppi_top [expr {$die_height - $keepout_side - $IO_CORNER_AVOIDANCE}]
place_edge $ppi right $IO_PLACER_H $ppi_top [expr {$ppi_top - 5.0 * ([llength $ppi] - 1)}]

# clk_pll
# The pin's top edge meets the keep-out's south side, on a Metal4 track next
# to the keep-out's south-west corner, under the notch that flow/floorplan.tcl
# leaves in the obstruction. Metal4 runs upright, so the PLL's output wire
# comes straight down to it from inside the keep-out.
set pll_pin_y [expr {$keepout_y0 / double($dbu) - [lindex $PLL_PIN_SIZE 1] / 2}]
place_pin -pin_name clk_pll -layer $PLL_PIN_LAYER -location [list $pll_pin_x $pll_pin_y] -pin_size $PLL_PIN_SIZE

set south {rst_la_n rst_lb_n}
for {set chain 0} {$chain < 16} {incr chain} { lappend south "scan_in\[$chain\]" }
lappend south test_mode scan_en mode_sel rst_core_n
for {set chain 0} {$chain < 16} {incr chain} { lappend south "scan_out\[$chain\]" }
lappend south {sts_lock[0]} {sts_lock[1]} {sts_err[0]} {sts_err[1]} {sts_err[2]} {sts_err[3]}

# clk_tst takes the slot under the hub's centre
set hub_box [lindex [[$block findRegion hub] getBoundaries] 0]
set hub_x [expr {double([$hub_box xMin] + [$hub_box xMax]) / 2 / $dbu}]
set south_pitch [expr {($die_width - 2 * $IO_CORNER_AVOIDANCE) / [llength $south]}]
set slot [expr {round(($hub_x - $IO_CORNER_AVOIDANCE) / $south_pitch)}]
set south [linsert $south $slot clk_tst]
place_edge $south bottom $IO_PLACER_V $IO_CORNER_AVOIDANCE [expr {$die_width - $IO_CORNER_AVOIDANCE}]

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} { incr placed }
}
if {$placed != [llength [$block getBTerms]]} {
  error "pins: [expr {[llength [$block getBTerms]] - $placed}] ports have no pin"
}
puts "pins: $placed ports placed"
