# Release 1.2 on release 1.1's routed database: link B's events set no error
# flag in mode_b. Spares and their tie nets only, routed on Metal1 to Metal3.

source flow/settings.tcl
source flow/checks.tcl
set out $::env(ECO_LAYOUT_DIR)
set reports $out/reports
file mkdir $reports

source flow/libraries.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_constraints constraints/$::env(TOP)_mode_a.sdc $reports/eco_sdc.log
set_propagated_clock [all_clocks]
source $::env(RC_FILE)
set_dont_use $DONT_USE_CELLS
source flow/global_route_settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# Metal1 is left to the ways into pins, as in the flow.
set patch_layers Metal2-Metal3

# Names are matched without their escapes: u_status.sts_err?1?* is bit 1.
proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: $pattern matches [llength $found] instances" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is open" }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $::dbu}
}

# The input of an error bit's OR gate that carries a toggle's change, found
# from the toggle's last-value register
proc change_input {bit toggle} {
  set register [find_inst "u_status.sts_err?$bit?\$*"]
  set gate [[[pin_net $register D] getFirstOutput] getInst]
  set last [pin_net [find_inst "u_status.g_toggle?$toggle?.last\$*"] Q]
  foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input getNet] eq $last} { return $iterm }
    }
  }
  error "eco: no change of toggle $toggle at sts_err\[$bit\]"
}

# changed registers and their inputs
set link_input [change_input 1 3]
set fifo_input [change_input 2 4]
set targets [list [centre [$link_input getInst]] [centre [$fifo_input getInst]]]
set target [list [expr {([lindex $targets 0 0] + [lindex $targets 1 0]) / 2}] \
  [expr {([lindex $targets 0 1] + [lindex $targets 1 1]) / 2}]]

# nearest cluster with the gates the patch needs
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+_\d+)_([a-z]+\d*)$} [$inst getName] -> cluster kind]} {
    dict set clusters $cluster $kind $inst
  }
}
set cluster ""
set best Inf
dict for {name cells} $clusters {
  if {![dict exists $cells inv1] || ![dict exists $cells nor] || ![dict exists $cells mux]} continue
  set reach [distance [centre [dict get $cells nor]] $target]
  if {$reach < $best} { set cluster $name; set best $reach }
}
set cells [dict get $clusters $cluster]
puts [format "eco: cluster spare_%s, %.1f um from the error bits" $cluster $best]

# The mode register's nearest branch gets a spare buffer beside its nearest
# load, so that its own wires stay as they are and the long new wire belongs
# to a new net.
set mode_register [find_inst "u_clock_hub.u_mode_ctrl.mode_b\$*"]
set branches [list [pin_net $mode_register Q]]
set tap ""
set tap_load ""
set best Inf
for {set i 0} {$i < [llength $branches]} {incr i} {
  set net [lindex $branches $i]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set load [$iterm getInst]
    if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
      lappend branches [pin_net $load X]
      continue
    }
    set reach [distance [centre $load] $target]
    if {$reach < $best} { set tap $net; set tap_load $load; set best $reach }
  }
}
# The nearest buffer's output lies under fixed wires of the SRAM channel, and
# the router can't reach it without moving them (DRT-0073).
set shut_in {spare_pll_1_buf}
set buffer ""
set best Inf
dict for {name members} $clusters {
  if {![dict exists $members buf] || "spare_${name}_buf" in $shut_in} continue
  set reach [distance [centre [dict get $members buf]] [centre $tap_load]]
  if {$reach < $best} { set buffer [dict get $members buf]; set best $reach }
}
puts [format "eco: mode tap on %s at %s, buffer %s %.1f um away" [$tap getName] [$tap_load getName] [$buffer getName] $best]

# rewiring
set inverter [dict get $cells inv1]
set nor [dict get $cells nor]
set mux [dict get $cells mux]
set used [list $inverter $nor $mux $buffer]
set touched [list $tap]
foreach inst $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} {
      $net setDoNotTouch 0
      lappend touched $net
    }
  }
}
foreach iterm [list $link_input $fifo_input] {
  if {[$iterm getNet] ni $touched} { lappend touched [$iterm getNet] }
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::touched $net
  return $net
}

set mode [new_net link_b_mask_mode]
set change_low [new_net link_b_mask_link_change_low]
set link_change [new_net link_b_mask_link_change]
set fifo_change [new_net link_b_mask_fifo_change]

rewire $buffer A $tap
rewire $buffer X $mode
rewire $inverter A [$link_input getNet]
rewire $inverter Y $change_low
rewire $nor A $change_low
rewire $nor B $mode
rewire $nor Y $link_change
rewire $mux A0 [$fifo_input getNet]
rewire $mux S $mode
rewire $mux X $fifo_change
$link_input disconnect
$link_input connect $link_change
$fifo_input disconnect
$fifo_input connect $fifo_change

# Used spares leave the spare_* names, which the floorplan check holds to
# their ties, and keep their cluster in the new name.
foreach inst $used {
  regsub {^spare_} [$inst getName] eco_ name
  $inst rename $name
  puts [format "eco: used %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] {*}[lmap value [centre $inst] { expr {$value / $dbu} }]]
}

# Every touched net is routed anew but the mode branch, whose wires reach
# Metal4 and stay, so that only the buffer's stub is added to it.
foreach net $touched {
  if {$net ne $tap && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts "eco: net [$net getName]"
}
foreach inst $used { $inst setDoNotTouch 1 }
foreach net $touched { $net setDoNotTouch 1 }

# The router moves neighbouring wires to make way, so the touched nets are
# routed in a session of their own (route.tcl) and spliced back.
set changed [open $out/changed_nets.txt w]
puts $changed [join [lmap net $touched { $net getName }] "\n"]
close $changed

# A DEF has no firm placement and no dont_touch, so these are kept beside it.
set attributes [open $out/attributes.tcl w]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED}} {
    puts $attributes "\[\$block findInst {[$inst getName]}\] setPlacementStatus [$inst getPlacementStatus]"
  }
  if {[$inst isDoNotTouch]} { puts $attributes "\[\$block findInst {[$inst getName]}\] setDoNotTouch 1" }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $attributes "\[\$block findNet {[$net getName]}\] setDoNotTouch 1" }
}
close $attributes

write_def $out/6_1_patch.def
write_verilog $out/6_1_patch.v
