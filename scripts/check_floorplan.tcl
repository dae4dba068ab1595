# Holds a floorplanned or placed hazelnut_ldb and the flow settings to the
# specification's floorplan and scan targets. Exits 1 on any miss.

source flow/settings.tcl
read_db $::env(DB)
set stage $::env(STAGE)

# targets from the specification
set target_utilization 53.0
set target_aspect [expr {4.0 / 3}]
set target_keepout_share [expr {1.0 / 6}]
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set grid_layers {Metal1 Metal5 TopMetal1}

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "floorplan MISS $text"
}
proc pass {text} { puts "floorplan ok   $text" }

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect / $target_aspect - 1) > 0.005} {
  miss [format "die is %.3f:1, not 4:3" $aspect]
} else {
  pass [format "die %.2f x %.2f um, 4:3" [um [$die dx]] [um [$die dy]]]
}

# keep-out
# The placed keep-out is the placement blockage, one sixth of the width
# rounded up to the sites. It must cover the target square in the north-east
# corner, and everything below is checked over the placed one.
set side [expr {[$die dx] * $target_keepout_share}]
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  miss "[llength $blockages] placement blockages, not the keep-out alone"
  set keepout [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
} else {
  set box [[lindex $blockages 0] getBBox]
  set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax] || [$box dx] < $side || [$box dy] < $side
      || [$box dx] > $side + [$block getDbUnitsPerMicron]} {
    miss [format "keep-out %.2f x %.2f um is not the north-east square of one sixth of the width" \
      [um [$box dx]] [um [$box dy]]]
  }
}
set side [expr {[lindex $keepout 2] - [lindex $keepout 0]}]
proc in_keepout {box} {
  lassign $::keepout x0 y0 x1 y1
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set inside 0
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox]]} { incr inside }
}
set grid_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[in_keepout $wire]} { incr grid_shapes }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || ![in_keepout [$wire getBBox]]} continue
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[in_keepout [$shape getBox]]} {
      incr grid_shapes
      break
    }
  }
}
# Each layer's obstructions must cover the keep-out, but for the notch of one
# spacing round clk_pll's pin on the pin's layer.
proc covered_area {boxes region} {
  lassign $region rx0 ry0 rx1 ry1
  set xs [list $rx0 $rx1]
  set ys [list $ry0 $ry1]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach x [list $x0 $x1] { if {$x > $rx0 && $x < $rx1} { lappend xs $x } }
    foreach y [list $y0 $y1] { if {$y > $ry0 && $y < $ry1} { lappend ys $y } }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + double([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}
set keepout_box [lmap value $keepout { expr {round($value)} }]
lassign $keepout_box kx0 ky0 kx1 ky1
set keepout_area [expr {double($kx1 - $kx0) * ($ky1 - $ky0)}]
set obstruction_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend obstruction_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set pll_pin [$block findBTerm clk_pll]
set pll_layer ""
set notch_area 0.0
if {$pll_pin ne "NULL"} {
  set pll_box [lindex [[lindex [$pll_pin getBPins] 0] getBoxes] 0]
  set pll_layer [[$pll_box getTechLayer] getName]
  set spacing [[$pll_box getTechLayer] getSpacing]
  set notch_area [expr {double([$pll_box getDX] + 2 * $spacing) * $spacing}]
}
set placed_keepout $keepout
set blocked {}
foreach layer [dict keys $obstruction_boxes] {
  set open [expr {$keepout_area - [covered_area [dict get $obstruction_boxes $layer] $keepout_box]}]
  set allowed [expr {$layer eq $pll_layer ? $notch_area : 0.0}]
  if {$open <= $allowed + 1.0} { lappend blocked $layer }
}
set unblocked [lmap layer [concat $signal_layers TopMetal1] { if {$layer in $blocked} continue; set layer }]
if {$inside || $grid_shapes || [llength $unblocked]} {
  miss "keep-out holds $inside cells and $grid_shapes wires, and is open on [join $unblocked {, }]"
} else {
  pass [format "keep-out %.2f um square is empty and blocked" [um $side]]
}

# utilization over the core outside the keep-out, without fill
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
lassign $keepout x0 y0
set overlap [expr {double(max(0, [$core xMax] - $x0)) * max(0, [$core yMax] - $y0)}]
set utilization [expr {100 * $area / (double([$core dx]) * [$core dy] - $overlap)}]
# Placement adds buffers and tie cells on top of the starting figure.
set ceiling [expr {$stage eq "floorplan" ? $target_utilization + 1 : $target_utilization + 7}]
if {$CORE_UTILIZATION != $target_utilization || $utilization < $target_utilization - 1 || $utilization > $ceiling} {
  miss [format "utilization %.1f%% (setting %s%%, target %.0f%%)" $utilization $CORE_UTILIZATION $target_utilization]
} else {
  pass [format "utilization %.1f%% at %s" $utilization $stage]
}

# pin sides
set width [$die dx]
set height [$die dy]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge [expr {$y >= $height / 2 ? "west_north" : "west_south"}]
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge [expr {$y < $height - $side ? "east" : "keepout"}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[llength $placed_keepout] && abs([$box yMax] - [lindex $placed_keepout 1]) <= 1
      && [$box xMin] >= [lindex $placed_keepout 0] && [$box xMax] <= [lindex $placed_keepout 2]} {
    set edge keepout_south
  } else {
    set edge inside
  }
  switch -glob $name {
    clk_la - la_* { set want west_north }
    clk_lb - lb_* { set want west_south }
    clk_pll { set want keepout_south }
    ppi_* { set want east }
    default { set want south }
  }
  if {$edge ne $want} { lappend wrong "$name ($edge)" }
}
set east_pins [lmap bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMax] < [$die xMax]} continue
  list [$box yMax] [$bterm getName]
}]
# clk_pll's shape is an interface of the PLL, so its layer, size and place
# along the keep-out's south side are held as well.
if {$pll_pin ne "NULL"} {
  set pll_x [expr {round(([um [lindex $keepout 0]] + $PLL_PIN_INSET) / 0.48) * 0.48}]
  lassign $PLL_PIN_SIZE pll_width pll_depth
  if {$pll_layer ne $PLL_PIN_LAYER || abs([um [$pll_box getDX]] - $pll_width) > 0.001
      || abs([um [$pll_box getDY]] - $pll_depth) > 0.001 || abs([um [$pll_box xCenter]] - $pll_x) > 0.001} {
    lappend wrong [format "clk_pll (%s %.2f x %.2f um at x %.3f, not %s %.2f x %.2f um at x %.3f)" $pll_layer \
      [um [$pll_box getDX]] [um [$pll_box getDY]] [um [$pll_box xCenter]] $PLL_PIN_LAYER $pll_width $pll_depth $pll_x]
  }
}
if {[llength $wrong]} {
  miss "pins on the wrong edge: [join [lrange $wrong 0 9] {, }]"
} else {
  pass [format "every pin on its edge, clk_pll on the keep-out's south side at %.2f um from its corner" \
    [expr {$pll_x - [um [lindex $keepout 0]]}]]
}

# Each edge clock pin is the end of its run nearest the hub: clk_la the
# lowest pin of link A, clk_lb the highest of link B, and clk_tst the south pin
# nearest the hub's centre. clk_pll's place on the keep-out's south side is
# held by the pin sides above.
proc pins_on {edge} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$::block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
      west_north { if {[$box xMin] > [$die xMin] || $y < [$die yMax] / 2} continue; lappend found [list $y [$bterm getName]] }
      west_south { if {[$box xMin] > [$die xMin] || $y >= [$die yMax] / 2} continue; lappend found [list $y [$bterm getName]] }
      east { if {[$box xMax] < [$die xMax]} continue; lappend found [list $y [$bterm getName]] }
      south { if {[$box yMin] > [$die yMin]} continue; lappend found [list $x [$bterm getName]] }
    }
  }
  return [lsort -real -index 0 $found]
}
set hub [$block findRegion hub]
if {$hub eq "NULL"} {
  miss "no hub region"
} else {
  set hub_box [lindex [$hub getBoundaries] 0]
  set hub_x [expr {([$hub_box xMin] + [$hub_box xMax]) / 2}]
  set south [pins_on south]
  set nearest [lindex [lsort -real -index 0 [lmap pin $south {
    list [expr {abs([lindex $pin 0] - $hub_x)}] [lindex $pin 1]
  }]] 0 1]
  set clock_wrong {}
  if {[lindex [pins_on west_north] 0 1] ne "clk_la"} { lappend clock_wrong "clk_la is not the lowest link A pin" }
  if {[lindex [pins_on west_south] end 1] ne "clk_lb"} { lappend clock_wrong "clk_lb is not the highest link B pin" }
  if {$nearest ne "clk_tst"} { lappend clock_wrong "clk_tst is not the south pin under the hub ($nearest is)" }
  if {[llength $clock_wrong]} {
    miss [join $clock_wrong {, }]
  } else {
    pass "each edge clock pin at the end of its run nearest the hub"
  }
}

# macros face their channels
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set bad {}
foreach macro $macros {
  set orient [$macro getOrient]
  set box [$macro getBBox]
  if {$orient eq "R0"} {
    set face [list [$box xMin] [expr {[$box yMin] - round($MACRO_CHANNEL * $dbu)}] [$box xMax] [$box yMin]]
  } elseif {$orient eq "MX"} {
    set face [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + round($MACRO_CHANNEL * $dbu)}]]
  } else {
    lappend bad "[$macro getName] is $orient"
    continue
  }
  lassign $face fx0 fy0 fx1 fy1
  foreach other $macros {
    set obox [$other getBBox]
    if {[$obox xMin] < $fx1 && [$obox xMax] > $fx0 && [$obox yMin] < $fy1 && [$obox yMax] > $fy0} {
      lappend bad "[$macro getName] faces [$other getName]"
    }
  }
  if {$fy0 < [$core yMin] || $fy1 > [$core yMax]} { lappend bad "[$macro getName] faces the core edge" }
}
if {[llength $macros] != 9 || [llength $bad]} {
  miss "[llength $macros] macros; [join $bad {, }]"
} else {
  pass "9 SRAMs turn their pins to an open channel of $MACRO_CHANNEL um"
}

# routing and grid layers
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $signal_layers} { lappend high [$bterm getName] }
    }
  }
}
set grid {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer ni $grid_layers} { lappend grid $layer }
    }
  }
}
if {$MAX_ROUTING_LAYER ni $signal_layers || $MIN_ROUTING_LAYER ni $signal_layers || [llength $high] || [llength $grid]} {
  miss "signal layers $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER, pins above Metal5: [lsort -unique $high], grid on [lsort -unique $grid]"
} else {
  pass "signals on $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER, grid on [join $grid_layers {, }]"
}

# scan flops
# The enable may reach a flop through the buffer and inverter tree that
# placement builds, with an even number of inverters.
proc tree_source {net} {
  set inverted 0
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  expr {$inverted ? "NULL" : $net}
}
set scan_en [$block findNet scan_en]
set plain {}
set scanned 0
set hub 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_s?dfrbp} $master]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  if {[string match u_clock_hub.* [$inst getName]]} {
    if {[string match sg13g2_sdf* $master]} { lappend plain "[$inst getName] (hub, scanned)" }
    incr hub
    continue
  }
  if {$master ne "sg13g2_sdfrbp_1"} {
    lappend plain [$inst getName]
  } elseif {[tree_source [[$inst findITerm SCE] getNet]] ne $scan_en} {
    lappend plain "[$inst getName] (SCE)"
  } else {
    incr scanned
  }
}
if {[llength $plain]} {
  miss "[llength $plain] flops off target, such as [lindex $plain 0]"
} else {
  pass "$scanned scan flops on scan_en, $hub hub flops and $spare_flops spare flops unscanned"
}

# scan chains
# Each chain is followed from scan_in through the scan pins (and any buffers
# that repair put on them) to scan_out. Falling-edge flops may only follow the
# chain's head flop or each other, and a lockup latch on the launching tree
# must sit at every change of tree. A register behind a bank's clock gate is
# on the tree that clocks the gate.
proc clock_root {iterm} {
  set falling 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::CLOCK_GATE_CELL} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[string match sg13g2_inv_* $master]} {
      set falling [expr {!$falling}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return [list [$inst getName] $falling]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none $falling]
}

# the next chain element on a net, through the buffers and inverter pairs that
# repair put in: a flop's SCD, a latch's D or a scan output
proc next_element {net {inverted 0}} {
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([string match sg13g2_dllrq* $master] && $pin eq "D")} {
        return [list inst $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set found [next_element [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      set found [next_element [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } else {
      continue
    }
    if {[llength $found]} { return $found }
  }
  return {}
}

if {$stage ne "floorplan"} {
  set chain_sizes {}
  set faults {}
  set latches 0
  set chained 0
  for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set net [$block findNet "scan_in\[$chain\]"]
    set flops 0
    set previous {}
    set latch_root ""
    set last ""
    set guard 0
    while {$net ne "NULL" && [incr guard] < 100000} {
      lassign [next_element $net] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} { lappend faults "chain $chain ends on $item" }
        break
      }
      if {$kind ne "inst"} {
        lappend faults "chain $chain breaks after [expr {$last eq "" ? "scan_in" : $last}]"
        break
      }
      set name [$item getName]
      if {[string match sg13g2_dllrq* [[$item getMaster] getName]]} {
        lassign [clock_root [$item findITerm GATE_N]] latch_root
        incr latches
      } else {
        set here [clock_root [$item findITerm CLK]]
        if {[llength $previous]} {
          lassign $previous root falling head
          if {!$falling && [lindex $here 1] && !$head} {
            lappend faults "chain $chain passes from rising to falling at $name"
          }
          if {[lindex $here 0] ne $root && $latch_root ne $root} {
            lappend faults "chain $chain changes tree without a lockup latch at $name"
          }
        }
        set previous [concat $here [string match scan_head_* $name]]
        set latch_root ""
        set last $name
        incr flops
      }
      set net [[$item findITerm Q] getNet]
    }
    if {[string match *.stage1\$* $last]} { lappend faults "chain $chain ends on the first stage $last" }
    lappend chain_sizes $flops
    incr chained $flops
  }
  set heads [llength [lmap inst [$block getInsts] { if {![string match scan_head_* [$inst getName]]} continue; set inst }]]
  set spread [expr {[tcl::mathfunc::max {*}$chain_sizes] - [tcl::mathfunc::min {*}$chain_sizes]}]
  if {$chained != $scanned} { lappend faults "[expr {$scanned - $chained}] scan flops are on no chain" }
  if {$spread > 1} { lappend faults "chain lengths differ by $spread" }
  if {[llength $faults]} {
    miss "scan chains: [llength $faults] faults, such as [lindex $faults 0]"
  } else {
    pass "$SCAN_CHAINS chains of [tcl::mathfunc::min {*}$chain_sizes] to [tcl::mathfunc::max {*}$chain_sizes] flops, $heads head flops, $latches lockup latches"
  }
}

# leaf nets
# A leaf net that joins the clock pins of two SRAM rows, about 460 um apart,
# gave its far clock pin a slew over sign-off's limit (release 2.0, run
# try3), so on the routed layout no net that drives register or macro clock
# pins spans more than the limit across. The registers of one FIFO entry's
# gates can lie about 320 um apart.
set leaf_span_limit 400.0
if {$stage eq "route"} {
  set widest 0.0
  set widest_net ""
  set over 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set clocks 0
    set x0 ""; set y0 ""; set x1 ""; set y1 ""
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match sg13g2_buf_* $master]
          && $master ne $CLOCK_GATE_CELL} {
        incr clocks
      }
      set box [$iterm getBBox]
      set x0 [expr {$x0 eq "" ? [$box xMin] : min($x0, [$box xMin])}]
      set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
      set x1 [expr {$x1 eq "" ? [$box xMax] : max($x1, [$box xMax])}]
      set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
    }
    if {!$clocks || [$net getITerms] eq "" || [llength [$net getBTerms]]} continue
    set span [expr {max([um [expr {$x1 - $x0}]], [um [expr {$y1 - $y0}]])}]
    if {$span > $leaf_span_limit} { incr over }
    if {$span > $widest} { set widest $span; set widest_net [$net getName] }
  }
  if {$over} {
    miss [format "leaf nets: %d span more than %.0f um, the widest %.1f um (%s)" $over $leaf_span_limit $widest $widest_net]
  } else {
    pass [format "leaf nets: the widest clock leaf net spans %.1f um (%s), at most %.0f um" $widest $widest_net $leaf_span_limit]
  }
}

# clock gates
# Each bank's gate takes its clock from a hub root without inversion, is
# opened by scan_en in shift, and clocks register pins alone, no more than a
# leaf buffer does. From the tree stage on, its registers sit behind a leaf
# buffer of its own, so the walk passes through buffers.
proc gated_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set below [[$inst findITerm X] getNet]
      if {$below eq "NULL"} { lappend loads $iterm; continue }
      lappend loads {*}[gated_loads $below]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set gate_limit [lindex $CLOCK_TREE_MAX_FANOUTS end]
set faults {}
set gate_roots [dict create]
set gates 0
set gated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $CLOCK_GATE_CELL} continue
  set name [$inst getName]
  incr gates
  lassign [clock_root [$inst findITerm CLK]] root falling
  if {![regexp {^u_clock_hub\.u_tmux_([a-z]+)$} $root -> domain] || $falling} {
    lappend faults "$name is clocked from $root[expr {$falling ? " inverted" : ""}]"
  } else {
    dict incr gate_roots $domain
  }
  if {[[$inst findITerm GATE] getNet] eq "NULL"} { lappend faults "$name has no enable" }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [tree_source $enable] ne $scan_en} { lappend faults "$name/SCE is not on scan_en" }
  set output [[$inst findITerm GCLK] getNet]
  set loads [expr {$output eq "NULL" ? {} : [gated_loads $output]}]
  if {![llength $loads] || [llength $loads] > $gate_limit} {
    lappend faults "$name drives [llength $loads] pins"
  }
  foreach load $loads {
    set cell [[[$load getInst] getMaster] getName]
    if {[[$load getMTerm] getSigType] ne "CLOCK" || $cell eq $CLOCK_GATE_CELL} {
      lappend faults "$name drives [[$load getInst] getName]/[[$load getMTerm] getName]"
    } else {
      incr gated
    }
  }
}
if {[llength $faults]} {
  miss "clock gates: [llength $faults] faults, such as [lindex $faults 0]"
} elseif {!$gates} {
  pass "no clock gates"
} else {
  set counts [lmap domain [lsort [dict keys $gate_roots]] { format "%s %d" $domain [dict get $gate_roots $domain] }]
  pass [format "%d clock gates (%s) on hub roots and scan_en, with %d registers behind them" \
    $gates [join $counts {, }] $gated]
}

# spare cells
# Every spare has its signal inputs on tie cells of its own cluster, drives
# nothing, and is fixed clear of the keep-out, the hub, the SRAMs and their
# channels. Spare flops take their domain's root clock. Every register but
# those between two SRAMs has a cluster of its own domain within reach.
if {$stage eq "floorplan"} {
  puts "floorplan skip spare cells, which placement adds"
} else {
  set target_reach 150.0
  set target_array_reach 400.0
  set domains {la lb pll core}
  set faults {}
  set kinds [dict create {*}$SPARE_MIX]

  # clusters by name
  # A spare that a metal-only change has used is renamed eco_*. It keeps its
  # cluster, cell and place, and its pins are the change's.
  set clusters [dict create]
  set used 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] && ![string match eco_* $name]} continue
    if {![regexp {^(spare|eco)_([a-z]+)_(\d+)_([a-z]+\d*)$} $name -> use domain index kind] || $domain ni $domains} {
      lappend faults "$name has no domain, cluster and kind"
      continue
    }
    if {$use eq "eco"} { incr used }
    dict lappend clusters ${domain}_$index [list $kind $inst]
  }
  if {![dict size $clusters]} { lappend faults "no spare cells" }

  # keep-away boxes
  set keep_away [list [concat keep-out $keepout]]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_away [list keep-out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set hub_region [$block findRegion hub]
  if {$hub_region eq "NULL"} {
    lappend faults "no hub region"
  } else {
    set clearance [expr {round($SPARE_HUB_CLEARANCE * $dbu)}]
    foreach box [$hub_region getBoundaries] {
      lappend keep_away [list hub [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  set srams [lmap inst [$block getInsts] { if {![$inst isBlock]} continue; set inst }]
  set halo [expr {round($MACRO_ROW_HALO * $dbu)}]
  foreach sram $srams {
    set box [$sram getBBox]
    lappend keep_away [list [$sram getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set array_x0 [tcl::mathfunc::min {*}[lmap sram $srams { [$sram getBBox] xMin }]]
  set array_x1 [tcl::mathfunc::max {*}[lmap sram $srams { [$sram getBBox] xMax }]]
  set channels {}
  set row_gaps {}
  foreach lower $srams {
    set below [$lower getBBox]
    set upper ""
    foreach other $srams {
      set above [$other getBBox]
      if {[$above yMin] < [$below yMax] || [$above xMax] <= [$below xMin] || [$above xMin] >= [$below xMax]} continue
      if {$upper eq "" || [$above yMin] < [[$upper getBBox] yMin]} { set upper $other }
    }
    if {$upper eq ""} continue
    set above [$upper getBBox]
    set trim [expr {round($SPARE_MARGIN * $dbu)}]
    lappend row_gaps [list [expr {max([$below xMin], [$above xMin]) + $trim}] [$below yMax] \
      [expr {min([$below xMax], [$above xMax]) - $trim}] [$above yMin]]
    set channel [list $array_x0 [$below yMax] $array_x1 [$above yMin]]
    if {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0" && $channel ni $channels} { lappend channels $channel }
  }
  if {[llength $channels] != 2} { lappend faults "[llength $channels] SRAM channels, not 2" }
  foreach channel $channels { lappend keep_away [concat channel $channel] }

  # each cluster
  set cells 0
  set centres [dict create]
  dict for {cluster members} $clusters {
    set domain [lindex [split $cluster _] 0]
    set found [dict create]
    set ties 0
    set boxes {}
    foreach member $members {
      lassign $member kind inst
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      incr cells
      if {[regexp {^tie\d+$} $kind]} {
        incr ties
        if {$master ne $SPARE_TIE_CELL} { lappend faults "$name is $master" }
      } elseif {![dict exists $kinds $kind] || [dict get $kinds $kind] ne $master} {
        lappend faults "$name is $master, outside the mix"
      } else {
        dict set found $kind 1
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend faults "$name is [$inst getPlacementStatus]"
      }
      if {$stage eq "route" || $kind ne "flop"} {
        if {![$inst isDoNotTouch]} { lappend faults "$name is open to repairs" }
      }
      set box [$inst getBBox]
      foreach zone $keep_away {
        lassign $zone zone_name zx0 zy0 zx1 zy1
        if {[$box xMin] < $zx1 && [$box xMax] > $zx0 && [$box yMin] < $zy1 && [$box yMax] > $zy0} {
          lappend faults "$name overlaps $zone_name"
        }
      }
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

      if {[string match eco_* $name]} continue
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin $name/[$mterm getName]
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$net eq "NULL"} continue
          foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            set load_name [[$load getInst] getName]
            if {![regexp {^tie\d+$} $kind]
                || (![string match spare_${cluster}_* $load_name] && ![string match eco_${cluster}_* $load_name])} {
              lappend faults "$pin drives $load_name"
            }
          }
          if {[llength [$net getBTerms]]} { lappend faults "$pin drives a port" }
          if {[regexp {^tie\d+$} $kind] && [llength [$net getITerms]] - 1 > $SPARE_TIE_FANOUT} {
            lappend faults "$pin drives more than $SPARE_TIE_FANOUT inputs"
          }
        } elseif {[$mterm getSigType] eq "CLOCK"} {
          lassign [clock_root $iterm] root falling
          if {$root ne "u_clock_hub.u_tmux_$domain" || $falling} {
            lappend faults "$pin is clocked from $root[expr {$falling ? " inverted" : ""}]"
          }
        } elseif {$net eq "NULL"} {
          lappend faults "$pin is open"
        } else {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $SPARE_TIE_CELL
              || ![string match spare_${cluster}_tie* [[$driver getInst] getName]]} {
            lappend faults "$pin is not tied in its cluster"
          }
        }
      }
    }
    set missing [lmap kind [dict keys $kinds] { if {[dict exists $found $kind]} continue; set kind }]
    if {[llength $missing] || !$ties} {
      lappend faults "spare_$cluster lacks [join [concat $missing [expr {$ties ? {} : {ties}}]] {, }]"
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    dict lappend centres $domain [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }

  # reach from every register
  set registers 0
  set worst 0.0
  set enclosed 0
  set enclosed_worst 0.0
  set far {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isBlock] || [string match u_clock_hub.* $name] || [string match spare_* $name]
        || [string match eco_* $name] || [[$inst getMaster] getName] eq $CLOCK_GATE_CELL} continue
    set clock ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK"} { set clock $iterm }
    }
    if {$clock eq ""} continue
    set root [lindex [clock_root $clock] 0]
    if {![regexp {^u_clock_hub\.u_tmux_([a-z]+)$} $root -> domain] || $domain ni $domains} {
      lappend faults "$name is clocked from $root, no hub root"
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest Inf
    foreach centre [expr {[dict exists $centres $domain] ? [dict get $centres $domain] : {}}] {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) / $dbu)}]
    }
    set inside 0
    foreach gap $row_gaps {
      lassign $gap x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set inside 1 }
    }
    if {$inside} {
      incr enclosed
      set enclosed_worst [expr {max($enclosed_worst, $nearest)}]
      if {$nearest > $target_array_reach} { lappend far [format "%s (%.1f um, between SRAMs)" $name $nearest] }
      continue
    }
    incr registers
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $target_reach} { lappend far [format "%s (%.1f um)" $name $nearest] }
  }
  if {[llength $far]} {
    lappend faults "[llength $far] registers have no cluster of their domain within $target_reach um ($target_array_reach um between SRAMs), such as [lindex $far 0]"
  }
  if {$SPARE_REACH > $target_reach} { lappend faults "SPARE_REACH is $SPARE_REACH um" }
  if {$SPARE_ARRAY_REACH > $target_array_reach} { lappend faults "SPARE_ARRAY_REACH is $SPARE_ARRAY_REACH um" }

  if {[llength $faults]} {
    miss "spare cells: [llength $faults] faults, such as [lindex $faults 0]"
  } else {
    set counts [lmap domain $domains {
      format "%s %d" $domain [expr {[dict exists $centres $domain] ? [llength [dict get $centres $domain]] : 0}]
    }]
    pass [format "%d spare cells in %d clusters (%s), %d used by metal-only changes, the rest tied, open and fixed, with %d registers within %.1f um of a cluster of their domain and %d between SRAMs within %.1f um" \
      $cells [dict size $clusters] [join $counts {, }] $used $registers $worst $enclosed $enclosed_worst]
  }
}

if {[llength $misses]} {
  puts "floorplan FAIL [llength $misses] misses"
  exit 1
}
puts "floorplan PASS"
