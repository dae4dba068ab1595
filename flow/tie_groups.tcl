# Tie cells shared by groups of nearby constant pins

source flow/clock_tree.tcl

set tie_values {sg13g2_tiehi 1 sg13g2_tielo 0}
set tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}

# constant trees
# Timing-driven global placement has already given every tied SRAM pin a tie
# cell of its own and put buffers and inverter pairs behind the reset
# tie-high. So each tie cell outside the spares is traced through the buffers
# and inverters behind it, and its pins are sorted by the value they see. A
# tree that reaches a port or a net under dont_touch is left whole.
set old_ties {}
set old_buffers {}
set old_nets {}
set pins(0) {}
set pins(1) {}
set ties_before 0
set trees_over 0
set kept_trees 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![dict exists $tie_values $cell] || [string match spare_* [$inst getName]]} continue
  incr ties_before
  set net [[$inst findITerm [dict get $tie_outputs $cell]] getNet]
  if {$net eq "NULL"} {
    lappend old_ties $inst
    continue
  }

  set queue [list $net [dict get $tie_values $cell]]
  set nets {}
  set buffers {}
  set sinks {}
  set whole 0
  while {[llength $queue]} {
    set queue [lassign $queue net value]
    lappend nets $net
    if {[$net isDoNotTouch] || [llength [$net getBTerms]]} { set whole 1; break }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set load_cell [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_\d+$} $load_cell -> kind] && ![$load isDoNotTouch]} {
        lappend buffers $load
        set output [$load findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet] [expr {$kind eq "inv" ? !$value : $value}]
        }
      } else {
        lappend sinks [list $iterm $value]
      }
    }
  }
  if {$whole} {
    incr kept_trees
    continue
  }

  if {[llength $sinks] > $TIE_FANOUT || [llength $buffers]} { incr trees_over }
  lappend old_ties $inst
  lappend old_buffers {*}$buffers
  lappend old_nets {*}$nets
  foreach sink $sinks {
    lassign $sink iterm value
    lappend pins($value) [list $iterm {*}[centre $iterm]]
  }
}

# old trees
foreach inst [concat $old_ties $old_buffers] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { $iterm disconnect }
  }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $old_nets] {
  foreach iterm [$net getITerms] { $iterm disconnect }
  odb::dbNet_destroy $net
}

# groups
# Recursive bisection gives compact groups of up to TIE_FANOUT pins, and a
# group wider than TIE_GROUP_SPAN is split again at its widest gap. Each tie
# cell sits at the centre of its pins and is legalized later. The placer's
# repair still parts the groups on SRAM pins into one tie cell a pin. Under
# dont_touch they stay whole, but the repair then warns of every one of them,
# so they are left to it.
set ties_after 0
set widest 0
foreach value {1 0} cell {sg13g2_tiehi sg13g2_tielo} name {tie_hi tie_lo} {
  set nodes $pins($value)
  if {![llength $nodes]} continue
  set parts [expr {([llength $nodes] + $TIE_FANOUT - 1) / $TIE_FANOUT}]
  set groups [narrow_groups [split_nodes $nodes $parts $TIE_FANOUT] [expr {$TIE_GROUP_SPAN * $dbu}]]
  set index 0
  foreach group $groups {
    # A net must not take its tie cell's name, since instances and nets
    # share one name space in the netlist.
    while {[$block findInst ${name}_$index] ne "NULL" || [$block findNet ${name}_net_$index] ne "NULL"} { incr index }
    set tie [odb::dbInst_create $block [master $cell] ${name}_$index]
    set net [odb::dbNet_create $block ${name}_net_$index]
    lassign [centroid $group] x y
    set width [[$tie getMaster] getWidth]
    $tie setLocation [expr {max(0, round(($x - $width / 2) / double($site_width)) * $site_width)}] \
      [expr {max(0, round($y / double($row_height)) * $row_height)}]
    $tie setPlacementStatus PLACED
    [$tie findITerm [dict get $tie_outputs $cell]] connect $net
    foreach node $group { [lindex $node 0] connect $net }

    set xs [lmap node $group { lindex $node 1 }]
    set ys [lmap node $group { lindex $node 2 }]
    set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    incr ties_after
    incr index
  }
}

global_connect

puts [format "ties: %d trees over %d pins or buffered taken apart, %d kept whole, %d buffers and inverters removed,\
  tie cells %d before and %d after for %d high and %d low pins, widest group %.1f um" \
  $trees_over $TIE_FANOUT $kept_trees [llength $old_buffers] $ties_before $ties_after \
  [llength $pins(1)] [llength $pins(0)] [expr {double($widest) / $dbu}]]
