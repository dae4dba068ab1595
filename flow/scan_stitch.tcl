# Scan chains: stitched by location after the first global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Follow a clock pin back to its root, through buffers, inverters and the
# banks' clock gates: returns {root_instance falling}.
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
  error "scan: no clock root behind [[$iterm getInst] getName]"
}

# Order along horizontal stripes, west to east and back, so that neighbours in
# a chain sit close together.
proc snake {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {$y / $::scan_stripe}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "scan: net $name exists" }
  return $net
}

proc new_inst {master name near} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "scan: instance $name exists" }
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  return $inst
}

# q net of a flop or latch, made if the output is open
proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# scan flops by root and edge
# Each flop is traced back through the buffers and inverters on its clock pin
# to a tree root in the clock hub.
set scan_stripe [expr {round($SCAN_STRIPE * $dbu)}]
set flops [dict create]
set root_clock [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} continue
  lassign [clock_root [$inst findITerm CLK]] root falling
  if {$root ni $SCAN_ROOTS} { error "scan: [$inst getName] is clocked from $root" }
  dict lappend flops $root,$falling $inst
  incr flop_count
}
foreach root $SCAN_ROOTS {
  dict set root_clock $root [[[$block findInst $root] findITerm X] getNet]
}

# chain sizes
# Head flops count like any other, and the chains differ by one flop at most.
set falling_roots [lmap root $SCAN_ROOTS { if {![dict exists $flops $root,1]} continue; set root }]
set size [expr {($flop_count + [llength $falling_roots]) / $SCAN_CHAINS + 1}]
set heads 0
foreach root $falling_roots {
  incr heads [expr {int(ceil(double([llength [dict get $flops $root,1]]) / ($size - 1)))}]
}
set total [expr {$flop_count + $heads}]
set sizes {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  lappend sizes [expr {$total / $SCAN_CHAINS + ($chain < $total % $SCAN_CHAINS)}]
}

# chains with falling-edge flops
# A chain may hold the falling-edge flops of one root only, at its start,
# behind a rising-edge head flop. It is topped up with rising flops of the
# same root, at least one, because scan_out is timed from the rising edge.
set chains {}
set rising [dict create]
foreach root $SCAN_ROOTS {
  dict set rising $root [expr {[dict exists $flops $root,0] ? [snake [dict get $flops $root,0]] : {}}]
}
foreach root $falling_roots {
  set falling [snake [dict get $flops $root,1]]
  while {[llength $falling]} {
    set room [expr {[lindex $sizes [llength $chains]] - 2}]
    set members [concat [list head:$root] [lrange $falling 0 [expr {$room - 1}]]]
    set falling [lrange $falling $room end]
    set room [expr {[lindex $sizes [llength $chains]] - [llength $members]}]
    if {$room > 0} {
      set others [dict get $rising $root]
      if {[llength $others] < $room} { error "scan: too few rising flops on $root to follow its falling ones" }
      set index [expr {$room - 1}]
      while {[string match *.stage1\$* [[lindex $others $index] getName]]} { incr index }
      set last [lindex $others $index]
      set others [lreplace $others $index $index]
      lappend members {*}[lrange $others 0 [expr {$room - 2}]] $last
      dict set rising $root [lrange $others [expr {$room - 1}] end]
    }
    lappend chains $members
  }
}

# chains of rising flops, root by root
# A lockup latch on the launching root's clock sits at every change of root.
set rest {}
foreach root $SCAN_ROOTS { lappend rest {*}[dict get $rising $root] }
while {[llength $chains] < $SCAN_CHAINS} {
  set room [lindex $sizes [llength $chains]]
  lappend chains [lrange $rest 0 [expr {$room - 1}]]
  set rest [lrange $rest $room end]
}
if {[llength $rest]} { error "scan: [llength $rest] flops left over" }

# No chain may end on a synchronizer's first stage, which would then drive
# scan_out besides its second stage. Such a last flop trades places with the
# nearest rising-edge flop before it.
set chains [lmap members $chains {
  set last [lindex $members end]
  if {[string match *.stage1\$* [$last getName]]} {
    for {set index [expr {[llength $members] - 2}]} {$index > 0} {incr index -1} {
      set other [lindex $members $index]
      if {[string match head:* $other] || [string match *.stage1\$* [$other getName]]} continue
      if {![lindex [clock_root [$other findITerm CLK]] 1]} break
    }
    set members [lreplace [lreplace $members end end $other] $index $index $last]
  }
  set members
}]

# stitching
set scan_en [$block findNet scan_en]
set lockups 0
set chain 0
foreach members $chains {
  set previous [$block findNet "scan_in\[$chain\]"]
  set previous_root ""
  set step 0
  foreach member $members {
    if {[string match head:* $member]} {
      set root [string range $member 5 end]
      set first [lindex $members 1]
      # The head holds its value outside shift, so scan_in reaches it only
      # through the scan mux and crosses into no clock domain.
      set head [new_inst sg13g2_sdfrbp_1 scan_head_$chain $first]
      [$head findITerm CLK] connect [dict get $root_clock $root]
      [$head findITerm SCD] connect $previous
      [$head findITerm SCE] connect $scan_en
      [$head findITerm RESET_B] connect [[$first findITerm RESET_B] getNet]
      set previous [q_net $head]
      [$head findITerm D] connect $previous
      set previous_root $root
      set previous_falling 0
      continue
    }
    lassign [clock_root [$member findITerm CLK]] root falling
    if {$previous_root ne "" && $root ne $previous_root} {
      if {$previous_falling} { error "scan: chain $chain changes root after a falling-edge flop" }
      set name scan_lockup_${chain}_$step
      set latch [new_inst sg13g2_dllrq_1 $name $member]
      set tie [new_inst sg13g2_tiehi ${name}_tie $member]
      set tie_net [new_net ${name}_reset_b]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [dict get $root_clock $previous_root]
      [$latch findITerm D] connect $previous
      set previous [q_net $latch]
      incr lockups
    }
    reconnect [$member findITerm SCD] $previous
    set previous [q_net $member]
    set previous_root $root
    set previous_falling $falling
    incr step
  }

  # scan_out keeps the buffer that drove it from the tie cell
  set port_net [$block findNet "scan_out\[$chain\]"]
  set buffer [[$port_net getFirstOutput] getInst]
  reconnect [$buffer findITerm A] $previous
  puts "scan: chain $chain has [llength $members] flops, last [[lindex $members end] getName]"
  incr chain
}

# Drop a tie cell that now drives nothing.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set net [[output_iterm $inst] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "scan: $flop_count flops and $heads head flops in $SCAN_CHAINS chains of [lindex $sizes end] to [lindex $sizes 0], $lockups lockup latches"
global_connect
