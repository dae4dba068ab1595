# The scan_en network in the repairs
#
# The network is built in a stage of its own after the clock trees, and every
# repair holds it untouched. scan_en may change at the rising edge of clk_tst,
# so a test enable whose branch is short can miss hold at the fast corner.
# Such a miss is padded in front of its own pin. A repair left to itself pads
# where one buffer covers every failing pin, which is at the scan_en pin: on
# release 2.1's first capture repair it put nine buffers there, and the
# falling-edge flops lost about 1.9 ns of their SE setup.

# buffers, inverters, delay cells and nets from the scan_en pin to the test enables
proc scan_enable_network {} {
  set nets {}
  set insts {}
  set sinks {}
  set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
        lappend insts $inst
        set output [$inst findITerm [expr {[string match sg13g2_inv_* $cell] ? "Y" : "X"}]]
        lappend queue [$output getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $insts $sinks]
}

proc hold_slack {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} { return 1e30 }
  return $slack
}

proc pad_scan_enable_hold {margin cell} {
  lassign [scan_enable_network] - - sinks
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set padded 0
  set stages 0
  foreach iterm $sinks {
    set slack [hold_slack $iterm]
    if {$slack >= $margin} continue
    set before $slack
    lassign [[$iterm getInst] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set count 0
    while {$slack < $margin && $count < 12} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      insert_buffer -load_pins $pin -buffer_cell $cell -location $location \
        -buffer_name scan_en_hold -net_name scan_en_hold
      incr count
      set slack [hold_slack $iterm]
    }
    if {$slack < $margin} {
      error "scan_en hold: [[$iterm getInst] getName] at [format %.3f $slack] ns after $count stages"
    }
    puts [format "scan_en hold: %s %.3f to %.3f ns, %d stages" \
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $before $slack $count]
    incr padded
    incr stages $count
  }
  puts "scan_en hold: $padded pins padded with $stages stages, [llength $sinks] test enables"
}

# The port buffer keeps the dont_touch that placement gave it.
proc hold_scan_enable_network {keep} {
  lassign [scan_enable_network] nets insts -
  if {$keep} {
    set ::scan_enable_held [lmap object [concat $nets $insts] {
      if {[$object isDoNotTouch]} continue
      $object setDoNotTouch 1
      set object
    }]
  } else {
    foreach object $::scan_enable_held { $object setDoNotTouch 0 }
    set ::scan_enable_held {}
  }
}
