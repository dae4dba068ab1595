# LEF abstract of the routed block

set views $::env(VIEWS_DIR)
set top $::env(TOP)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set raw $views/logs/${top}_raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set file [open $raw]
set text [read $file]
close $file

# outline and keep-out
set die [$block getDieArea]
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "views_lef: expected the PLL keep-out as the only placement blockage, found [llength $blockages]"
}
set keepout [[lindex $blockages 0] getBBox]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set keep [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
if {[lindex $keep 2] != [lindex $outline 2] || [lindex $keep 3] != [lindex $outline 3]} {
  error "views_lef: the keep-out does not sit in the north-east corner"
}

# Boxes are {xmin ymin xmax ymax} in database units.
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Take box cut out of every box in boxes. The cut splits a box first across
# the edge that it touches, or across its own long side, so that the rest of
# a layer stays in a few large boxes.
proc subtract {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set out {}
  foreach box $boxes {
    if {![overlap $box $cut]} { lappend out $box; continue }
    lassign $box x0 y0 x1 y1
    set upright [expr {$cy0 <= $y0 || $cy1 >= $y1 ? 0 : ($cx0 <= $x0 || $cx1 >= $x1 ? 1 : $cy1 - $cy0 > $cx1 - $cx0)}]
    if {$upright} {
      if {$x0 < $cx0} { lappend out [list $x0 $y0 $cx0 $y1] }
      if {$cx1 < $x1} { lappend out [list $cx1 $y0 $x1 $y1] }
      set xlo [expr {max($x0, $cx0)}]
      set xhi [expr {min($x1, $cx1)}]
      if {$y0 < $cy0} { lappend out [list $xlo $y0 $xhi $cy0] }
      if {$cy1 < $y1} { lappend out [list $xlo $cy1 $xhi $y1] }
    } else {
      if {$y0 < $cy0} { lappend out [list $x0 $y0 $x1 $cy0] }
      if {$cy1 < $y1} { lappend out [list $x0 $cy1 $x1 $y1] }
      set ylo [expr {max($y0, $cy0)}]
      set yhi [expr {min($y1, $cy1)}]
      if {$x0 < $cx0} { lappend out [list $x0 $ylo $cx0 $yhi] }
      if {$cx1 < $x1} { lappend out [list $cx1 $ylo $x1 $yhi] }
    }
  }
  return $out
}

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc rect {box} { return "     RECT  [join [lmap value $box { um $value }]] ;" }

# pin shapes by layer
set pin_shapes {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend pin_shapes $layer $shape
      dict set pin_layers [$bterm getName] $layer 1
      if {[overlap $shape $keep]} {
        error "views_lef: pin [$bterm getName] lies in the keep-out"
      }
    }
  }
}

# obstructions
# The writer blocks each layer in use over the whole outline, keep-out and
# pins included. The keep-out is opened for the PLL, and each pin shape is cut
# out of its layer so the chip's router can reach it. The OVERLAP layer gives
# the L-shaped outline, so the chip can place the PLL inside the square.
if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obs_text]} {
  error "views_lef: no OBS section in $raw"
}
set obs_layers [regexp -all -inline {LAYER (\S+) ;} $obs_text]
set obs_layers [lmap {match layer} $obs_layers { set layer }]
if {"TopMetal2" in $obs_layers} {
  error "views_lef: the block obstructs TopMetal2, which is the chip's"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $obs_layers} { error "views_lef: the writer left $layer unobstructed" }
}
set l_shape [subtract [list $outline] $keep]
set obs "  OBS\n    LAYER OVERLAP ;\n[join [lmap box $l_shape { rect $box }] \n]"
set obs_count 0
foreach layer $obs_layers {
  set boxes $l_shape
  if {[dict exists $pin_shapes $layer]} {
    foreach shape [dict get $pin_shapes $layer] { set boxes [subtract $boxes $shape] }
  }
  foreach box $boxes {
    if {[overlap $box $keep]} { error "views_lef: $layer obstruction left in the keep-out" }
  }
  incr obs_count [llength $boxes]
  append obs "\n    LAYER $layer ;\n[join [lmap box $boxes { rect $box }] \n]"
}
append obs "\n  END\n"
regsub {\n  OBS\n.*?\n  END\n} $text "\n$obs" text

# antenna values
# Each signal pin must carry the gate area of the inputs it feeds and the
# diffusion area of its drivers and diodes, as the cells' own LEF gives them.
# A missing value is added from the database, and one that differs stops the run.
proc pin_areas {lef_pin key} {
  set total 0.0
  foreach {match value} [regexp -all -inline "$key (\[0-9.eE+-\]+)" $lef_pin] { set total [expr {$total + $value}] }
  return $total
}
set added 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set gate 0.0
  set diff 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set mterm [$iterm getMTerm]
    foreach item [$mterm getDiffArea] { set diff [expr {$diff + [lindex $item 0]}] }
    set model [$mterm getDefaultAntennaModel]
    if {$model ni {NULL ""}} {
      foreach item [$model getGateArea] { set gate [expr {$gate + [lindex $item 0]}] }
    }
  }
  set quoted [string map {[ \\[ ] \\]} $name]
  if {![regexp "\n  PIN $quoted\n(.*?)\n    PORT\n" $text -> head]} {
    error "views_lef: no pin $name in the abstract"
  }
  set extra {}
  foreach {key expected} [list ANTENNAGATEAREA $gate ANTENNADIFFAREA $diff] {
    if {$expected == 0.0} continue
    set written [pin_areas $head $key]
    if {$written == 0.0} {
      if {$key eq "ANTENNAGATEAREA" && ![string match *ANTENNAMODEL* $head]} {
        lappend extra "    ANTENNAMODEL OXIDE1 ;"
      }
      lappend extra [format "    %s %.6f ;" $key $expected]
      incr added
    } elseif {abs($written - $expected) > 1e-4 * max(1.0, $expected)} {
      error "views_lef: $name has $key $written in the abstract and $expected in the layout"
    }
  }
  if {[llength $extra]} {
    regsub "(\n  PIN $quoted\n.*?)(\n    PORT\n)" $text "\\1\n[join $extra \n]\\2" text
  }
  incr checked
}

# supply pins
foreach net {VDD VSS} {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} {
    error "views_lef: no supply pin $net"
  }
  set layers [lsort -unique [lmap {match layer} [regexp -all -inline {LAYER (\S+) ;} $body] { set layer }]]
  if {$layers ne "TopMetal1"} { error "views_lef: $net has pins on $layers, not on TopMetal1 alone" }
  set straps($net) [regexp -all {\mRECT\M} $body]
}

set file [open $views/$top.lef w]
puts -nonewline $file $text
close $file
puts "views_lef: [llength [$block getBTerms]] pins on [join [lsort [dict keys $pin_shapes]] {, }]"
puts "views_lef: $obs_count obstructions on [join $obs_layers {, }], keep-out [um [expr {[lindex $keep 2] - [lindex $keep 0]}]] um square left open"
puts "views_lef: antenna values checked on $checked signal pins, $added added"
puts "views_lef: VDD on $straps(VDD) and VSS on $straps(VSS) TopMetal1 straps"
