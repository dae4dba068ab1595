# Stage checks of the layout steps; each stops the run on a fault

# Read a mode's constraints and stop if any of them names nothing.
proc read_constraints {sdc log} {
  log_begin $log
  read_sdc $sdc
  log_end
  set text [read [set file [open $log]]]
  close $file
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing)} $text]
  if {$unmatched} {
    error "$unmatched constraints in $sdc match nothing, see $log"
  }
}

# Stop on timing endpoints that no constraint reaches. The timer's own check
# also lists endpoints that only a set_max_delay bounds, so each one it names
# is looked up again.
proc check_constrained {log} {
  log_begin $log
  check_setup -unconstrained_endpoints -verbose
  log_end
  set text [read [set file [open $log]]]
  close $file
  set open {}
  foreach line [split $text "\n"] {
    if {![regexp {^  (\S+)$} $line -> name]} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    set paths [find_timing_paths -path_delay max -to $pins]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] > 1e20} { lappend open $name }
  }
  if {[llength $open]} {
    error "[llength $open] unconstrained endpoints, such as [lindex $open 0], see $log"
  }
}

# Stop on a macro that is unplaced, outside the core, off the manufacturing
# grid or on top of another.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ne "FIRM" && ![$macro isFixed]} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $macro} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
          && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "checks: [llength $macros] macros placed legally"
}

# Stop on a supply pin that is on no net, or a supply net that the grid does not reach.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { error "$open supply pins are not connected" }
  check_power_grid -net VDD
  check_power_grid -net VSS
  puts "checks: every supply pin reaches the grid"
}
