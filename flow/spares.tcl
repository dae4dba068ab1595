# Spare cells for metal-only changes, near every register of each clock domain

# The tree stage calls this once its trees stand. A database that holds spares
# already, as at that stage, only takes the proc.
proc mark_spares_dont_touch {} {
  set_dont_touch [get_cells spare_*]
}
if {[llength [get_cells -quiet spare_*]]} {
  puts "spares: [llength [get_cells spare_*]] cells in place already"
  return
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {($SPARE_REACH - $SPARE_MARGIN) * $dbu}]
set spare_domains {la lb pll core}

# registers by domain
# A register's clock is traced back through buffers and inverters, such as the
# synthesized inverters of falling-edge flops, and through the banks' clock
# gates, to a root in the clock hub.
proc domain_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::CLOCK_GATE_CELL} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} { return $iterm }
  }
  return ""
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach domain $spare_domains {
  set registers($domain) {}
  set root_net($domain) [[[$block findInst u_clock_hub.u_tmux_$domain] findITerm X] getNet]
}
set logic_cells 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr logic_cells; break }
  }
  set name [$inst getName]
  if {[string match u_clock_hub.* $name] || [string match spare_* $name]} continue
  if {[[$inst getMaster] getName] eq $CLOCK_GATE_CELL} continue
  set pin [clock_pin $inst]
  if {$pin eq ""} continue
  set root [domain_root $pin]
  if {![regexp {^u_clock_hub\.u_tmux_(\w+)$} $root -> domain] || $domain ni $spare_domains} {
    error "spares: clock of $name comes from [expr {$root eq "" ? "nowhere" : $root}], not a hub root"
  }
  lappend registers($domain) [centre_of [$inst getBBox]]
}

# keep-away boxes
# The SRAM channels are kept for the macros' input and read flops and their
# wires, so no cluster goes anywhere along them, from one side of the array to
# the other.
set halo [expr {round($MACRO_ROW_HALO * $dbu)}]
set keep_away {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_away [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The hub's surroundings are the block's most crowded routing, so clusters
# keep SPARE_HUB_CLEARANCE from the hub region as well.
set clearance [expr {round($SPARE_HUB_CLEARANCE * $dbu)}]
foreach box [[$block findRegion hub] getBoundaries] {
  lappend keep_away [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
set macros [lmap inst [$block getInsts] { if {![$inst isBlock]} continue; set inst }]
set sram_boxes [lmap macro $macros {
  set box [$macro getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
lappend keep_away {*}$sram_boxes
set array_left [tcl::mathfunc::min {*}[lmap macro $macros { [$macro getBBox] xMin }]]
set array_right [tcl::mathfunc::max {*}[lmap macro $macros { [$macro getBBox] xMax }]]
set margin [expr {round($SPARE_MARGIN * $dbu)}]
# A register near a gap's open end counts as outside from twice the margin,
# because legalization can still carry it out of the gap, past the margin
# that the floorplan check takes (u_sram_0_1.a_din_q[31], layout of commit
# 55f42e1, ended 328.5 um from the nearest cluster).
set end_trim [expr {2 * $margin}]
set channels {}
set row_gaps {}
foreach lower $macros {
  set below [$lower getBBox]
  set upper ""
  foreach other $macros {
    set above [$other getBBox]
    if {[$above yMin] < [$below yMax] || [$above xMax] <= [$below xMin] || [$above xMin] >= [$below xMax]} continue
    if {$upper eq "" || [$above yMin] < [[$upper getBBox] yMin]} { set upper $other }
  }
  if {$upper eq ""} continue
  set above [$upper getBBox]
  lappend row_gaps [list [expr {max([$below xMin], [$above xMin]) + $end_trim}] [$below yMax] \
    [expr {min([$below xMax], [$above xMax]) - $end_trim}] [$above yMin]]
  set channel [list $array_left [$below yMax] $array_right [$above yMin]]
  if {[$lower getOrient] eq "MX" && [$upper getOrient] eq "R0" && $channel ni $channels} { lappend channels $channel }
}
lappend keep_away {*}$channels

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# Global placement still leaves a few registers on an SRAM, and legalization
# will push them out to its nearest edge, so they count from there.
proc pushed_out {point boxes} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]]]
    return [lrange [lindex [lsort -integer -index 0 $moves] 0] 1 2]
  }
  return $point
}

# Registers between two SRAMs, in a channel or between their backs, are held
# to the wider reach, since no cluster fits there. Near the open ends of such a
# gap, where legalization may still push them out, they count as outside.
foreach domain $spare_domains {
  set targets($domain) {}
  set enclosed($domain) {}
  foreach point $registers($domain) {
    set point [pushed_out $point $sram_boxes]
    if {[inside {*}$point $row_gaps]} {
      lappend enclosed($domain) $point
    } else {
      lappend targets($domain) $point
    }
  }
}

# cluster layout
# Each tie cell drives up to SPARE_TIE_FANOUT inputs. The cells go into
# SPARE_ROWS rows, widest first, each into the shortest row so far.
set input_count 0
foreach {kind cell} $SPARE_MIX {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} { error "spares: no cell $cell in the libraries" }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr input_count }
  }
}
if {[$db findMaster $SPARE_TIE_CELL] eq "NULL"} { error "spares: no cell $SPARE_TIE_CELL in the libraries" }
set tie_count [expr {($input_count + $SPARE_TIE_FANOUT - 1) / $SPARE_TIE_FANOUT}]
set items $SPARE_MIX
for {set tie 1} {$tie <= $tie_count} {incr tie} { lappend items tie$tie $SPARE_TIE_CELL }

set sized [lmap {kind cell} $items { list $kind $cell [[$db findMaster $cell] getWidth] }]
set row_widths [lrepeat $SPARE_ROWS 0]
set layout {}
foreach item [lsort -integer -decreasing -index 2 $sized] {
  lassign $item kind cell width
  set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lappend layout [list $kind $cell $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + $width}]
}
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set cluster_width [tcl::mathfunc::max {*}$row_widths]
set cluster_height [expr {$SPARE_ROWS * $row_height}]
puts [format "spares: %d cells a cluster with %d tie cells, %.2f x %.2f um" [expr {[llength $items] / 2}] $tie_count \
  [expr {double($cluster_width) / $dbu}] [expr {double($cluster_height) / $dbu}]]

# free spots
# A cluster sits wholly on rows and sites, off every keep-away box and every
# other cluster. Spots are searched outwards from a point, nearest first, in
# steps of ten sites and one row up to 400 um away.
set grid_x [tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 0 }]]
set grid_y [tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_at {x0 x1 y} {
  if {![info exists ::row_spans($y)]} { return "" }
  foreach span $::row_spans($y) {
    lassign $span left right orient
    if {$x0 >= $left && $x1 <= $right} { return $orient }
  }
  return ""
}

proc free_spot {x y} {
  set x1 [expr {$x + $::cluster_width}]
  set y1 [expr {$y + $::cluster_height}]
  for {set row 0} {$row < $::SPARE_ROWS} {incr row} {
    if {[row_at $x $x1 [expr {$y + $row * $::row_height}]] eq ""} { return 0 }
  }
  foreach box [concat $::keep_away $::taken] {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} { return 0 }
  }
  return 1
}

set search_step [expr {10 * $site_width}]
set search_radius [expr {400 * $dbu}]
set columns [expr {$search_radius / $search_step}]
set rows [expr {$search_radius / $row_height}]
set offsets {}
for {set column -$columns} {$column <= $columns} {incr column} {
  for {set row -$rows} {$row <= $rows} {incr row} {
    set dx [expr {$column * $search_step}]
    set dy [expr {$row * $row_height}]
    set distance [expr {hypot($dx, $dy)}]
    if {$distance <= $search_radius} { lappend offsets [list $distance $dx $dy] }
  }
}
set offsets [lsort -real -index 0 $offsets]

proc snapped_spot {x y} {
  list [expr {$::grid_x + round(($x - $::cluster_width / 2.0 - $::grid_x) / $::site_width) * $::site_width}] \
    [expr {$::grid_y + round(($y - $::cluster_height / 2.0 - $::grid_y) / $::row_height) * $::row_height}]
}

# Returns the lower left corner of the free spot whose centre is nearest to
# (x, y), or an empty list.
proc nearest_spot {x y} {
  lassign [snapped_spot $x $y] x0 y0
  foreach offset $::offsets {
    lassign $offset - dx dy
    if {[free_spot [expr {$x0 + $dx}] [expr {$y0 + $dy}]]} {
      return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}]]
    }
  }
  return {}
}

proc spot_centre {spot} {
  lassign $spot x y
  list [expr {$x + $::cluster_width / 2}] [expr {$y + $::cluster_height / 2}]
}

proc take {spot} {
  lassign $spot x y
  lappend ::taken [list $x $y [expr {$x + $::cluster_width}] [expr {$y + $::cluster_height}]]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc nearest_distance {point centres} {
  set best Inf
  foreach centre $centres { set best [expr {min($best, [distance $point $centre])}] }
  return $best
}

# Indices of the points within reach of a spot's centre. The caller keeps the
# points in buckets one reach wide, so only the nine around the spot are read.
proc points_near {bucket_name points reach spot} {
  upvar 1 $bucket_name bucket
  set centre [spot_centre $spot]
  set column [expr {[lindex $centre 0] / int($reach)}]
  set row [expr {[lindex $centre 1] / int($reach)}]
  set found {}
  for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
    for {set j [expr {$row - 1}]} {$j <= $row + 1} {incr j} {
      if {![info exists bucket($i,$j)]} continue
      foreach index $bucket($i,$j) {
        if {[distance [lindex $points $index] $centre] <= $reach} { lappend found $index }
      }
    }
  }
  return $found
}

# Chooses clusters for points greedily: of the free spots on a lattice, each
# time the one that brings the most uncovered points within reach. Points in
# reach of the given spots count as covered already, and any point that no
# lattice spot reaches gets the free spot nearest to it. Returns the spots and
# the count of points that no free spot reaches.
proc cover {points reach spots} {
  set index 0
  foreach point $points {
    lassign $point x y
    lappend bucket([expr {$x / int($reach)}],[expr {$y / int($reach)}]) $index
    set covered($index) 0
    incr index
  }
  foreach spot $spots {
    foreach index [points_near bucket $points $reach $spot] { set covered($index) 1 }
  }
  set uncovered [lmap index [array names covered] { if {$covered($index)} continue; set index }]
  if {![llength $uncovered]} { return [list $spots 0] }

  # candidate spots
  set xs [lmap index $uncovered { lindex $points $index 0 }]
  set ys [lmap index $uncovered { lindex $points $index 1 }]
  set step [expr {round($::SPARE_LATTICE * $::dbu)}]
  set candidates {}
  for {set x [expr {[tcl::mathfunc::min {*}$xs] - $reach}]} {$x <= [tcl::mathfunc::max {*}$xs] + $reach} {set x [expr {$x + $step}]} {
    for {set y [expr {[tcl::mathfunc::min {*}$ys] - $reach}]} {$y <= [tcl::mathfunc::max {*}$ys] + $reach} {set y [expr {$y + $step}]} {
      set spot [snapped_spot $x $y]
      if {![free_spot {*}$spot]} continue
      set near [lmap index [points_near bucket $points $reach $spot] {
        if {$covered($index)} continue
        set index
      }]
      if {![llength $near]} continue
      set candidate [llength $candidates]
      lappend candidates [list $spot $near]
      set gain($candidate) [llength $near]
      foreach index $near { lappend reached_by($index) $candidate }
    }
  }

  set left [llength $uncovered]
  while {$left} {
    set best ""
    foreach candidate [array names gain] {
      if {$gain($candidate) && ($best eq "" || $gain($candidate) > $gain($best)
          || ($gain($candidate) == $gain($best) && $candidate < $best))} {
        set best $candidate
      }
    }
    if {$best eq ""} break
    lassign [lindex $candidates $best] spot near
    if {![free_spot {*}$spot]} {
      set gain($best) 0
      continue
    }
    take $spot
    lappend spots $spot
    foreach index $near {
      if {$covered($index)} continue
      set covered($index) 1
      incr left -1
      foreach candidate $reached_by($index) { incr gain($candidate) -1 }
    }
  }

  set stranded 0
  foreach index [lsort -integer [array names covered]] {
    if {$covered($index)} continue
    set point [lindex $points $index]
    set spot [nearest_spot {*}$point]
    if {![llength $spot] || [distance [spot_centre $spot] $point] > $reach} {
      incr stranded
      continue
    }
    take $spot
    lappend spots $spot
    foreach index [points_near bucket $points $reach $spot] { set covered($index) 1 }
  }
  return [list $spots $stranded]
}

# cluster spots by domain
# Registers outside the SRAM array must have a cluster within SPARE_REACH, and
# those between two SRAMs one within the wider SPARE_ARRAY_REACH. Last, clusters
# that no register needs alone are dropped.
set array_reach [expr {$SPARE_ARRAY_REACH * $dbu}]
set taken {}
foreach domain $spare_domains {
  lassign [cover $targets($domain) $reach {}] spots($domain) stranded($domain)
  lassign [cover $enclosed($domain) $array_reach $spots($domain)] spots($domain) enclosed_stranded
  incr stranded($domain) $enclosed_stranded
  set chosen [llength $spots($domain)]

  # Drop clusters whose registers all have another cluster in reach, those
  # serving the fewest registers first.
  set points [concat $targets($domain) $enclosed($domain)]
  set reaches [concat [lrepeat [llength $targets($domain)] $reach] \
    [lrepeat [llength $enclosed($domain)] $array_reach]]
  set served {}
  set coverage [lrepeat [llength $points] 0]
  foreach spot $spots($domain) {
    set centre [spot_centre $spot]
    set near {}
    set index 0
    foreach point $points limit $reaches {
      if {[distance $point $centre] <= $limit} {
        lappend near $index
        lset coverage $index [expr {[lindex $coverage $index] + 1}]
      }
      incr index
    }
    lappend served [list [llength $near] $spot $near]
  }
  set kept {}
  foreach entry [lsort -integer -index 0 $served] {
    lassign $entry - spot near
    set needed 0
    foreach index $near { if {[lindex $coverage $index] < 2} { set needed 1; break } }
    if {$needed} {
      lappend kept $spot
      continue
    }
    foreach index $near { lset coverage $index [expr {[lindex $coverage $index] - 1}] }
    set place [lsearch -exact $taken [list {*}$spot [expr {[lindex $spot 0] + $cluster_width}] \
      [expr {[lindex $spot 1] + $cluster_height}]]]
    set taken [lreplace $taken $place $place]
  }
  set spots($domain) [lsort -integer -index 0 [lsort -integer -index 1 $kept]]
  puts "spares: $domain chose $chosen spots, dropped [expr {$chosen - [llength $kept]}]"
}

# clusters
# Every signal input is tied low and every output is left open. The flop's
# clock joins its domain's hub root, so the tree builder makes it a leaf of that
# domain's tree, and with its reset held it stores 0.
proc add_cluster {domain index spot} {
  lassign $spot x y
  set prefix spare_${domain}_$index
  set insts {}
  foreach item $::layout {
    lassign $item kind cell row offset
    set row_y [expr {$y + $row * $::row_height}]
    set inst [odb::dbInst_create $::block [$::db findMaster $cell] ${prefix}_$kind]
    if {$inst eq "NULL"} { error "spares: instance ${prefix}_$kind exists" }
    $inst setOrient [row_at [expr {$x + $offset}] [expr {$x + $offset + [[$inst getMaster] getWidth]}] $row_y]
    $inst setLocation [expr {$x + $offset}] $row_y
    $inst setPlacementStatus FIRM
    dict set insts $kind $inst
  }

  set tie 0
  set tied $::SPARE_TIE_FANOUT
  foreach {kind cell} $::SPARE_MIX {
    foreach iterm [[dict get $insts $kind] getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getSigType] eq "CLOCK"} {
        $iterm connect $::root_net($domain)
        continue
      }
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {$tied == $::SPARE_TIE_FANOUT} {
        incr tie
        set net [odb::dbNet_create $::block ${prefix}_low$tie]
        [[dict get $insts tie$tie] findITerm L_LO] connect $net
        set tied 0
      }
      $iterm connect $net
      incr tied
    }
  }
  return [dict values $insts]
}

set spare_count 0
set cluster_count 0
foreach domain $spare_domains {
  set index 0
  set centres {}
  foreach spot $spots($domain) {
    incr spare_count [llength [add_cluster $domain $index $spot]]
    incr index
    incr cluster_count
    lappend centres [spot_centre $spot]
  }
  set worst 0.0
  foreach point $targets($domain) { set worst [expr {max($worst, [nearest_distance $point $centres])}] }
  set enclosed_worst 0.0
  foreach point $enclosed($domain) {
    set enclosed_worst [expr {max($enclosed_worst, [nearest_distance $point $centres])}]
  }
  puts [format "spares: %s %d clusters for %d registers, worst %.1f um, %d between SRAMs at worst %.1f um, %d out of reach" \
    $domain $index [llength $targets($domain)] [expr {$worst / $dbu}] [llength $enclosed($domain)] \
    [expr {$enclosed_worst / $dbu}] $stranded($domain)]
}
set gate_count [expr {$cluster_count * [llength $SPARE_MIX] / 2}]
puts [format "spares: %d clusters, %d cells with %d tie cells, %.2f%% of %d logic cells, %.2f%% without the tie cells" \
  $cluster_count $spare_count [expr {$spare_count - $gate_count}] [expr {100.0 * $spare_count / $logic_cells}] \
  $logic_cells [expr {100.0 * $gate_count / $logic_cells}]]

# The flops stay open to edits until the trees stand, since the tree builder
# moves their clock pins onto its leaf nets.
set_dont_touch [get_cells -filter "ref_name != [dict get $SPARE_MIX flop]" spare_*]
set_dont_touch [get_nets spare_*]
global_connect
