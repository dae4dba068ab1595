# Via resistance for extraction, from the technology LEF
#
# The platform's RC settings, which the flow sources for its placement and
# routing estimates, write a tenth of the kit's via resistance into the
# database's cut layers (2.0 ohm a cut on Via1 to Via4, against 20 in the
# technology LEF). Extraction reads the database, so a SPEF or SDF written
# after those settings holds vias ten times too light, and its clock arrivals
# are early by up to 0.13 ns. Sign-off extracts with the LEF's values.
# Sourced after the database is read and after any RC settings, ahead of
# extract_parasitics; it sets each cut layer's resistance (ohm a cut) from the
# LEF named by TECH_LEF, and stops on a cut layer that the LEF gives no value.

proc lef_cut_resistance {lef} {
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set values {}
  set layer ""
  foreach line $lines {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp "^END\\s+$layer\\s*\$" $line]} {
      if {$cut && ![dict exists $values $layer]} {
        error "cut_resistance: cut layer $layer has no RESISTANCE in $lef"
      }
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set values $layer $ohms
    }
  }
  if {![dict size $values]} {
    error "cut_resistance: no cut layer found in $lef"
  }
  return $values
}

proc set_cut_resistance {} {
  set values [lef_cut_resistance $::env(TECH_LEF)]
  set tech [ord::get_db_tech]
  set cuts 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set name [$layer getName]
    if {![dict exists $values $name]} {
      error "cut_resistance: the database's cut layer $name is not in $::env(TECH_LEF)"
    }
    set old [$layer getResistance]
    $layer setResistance [dict get $values $name]
    puts [format "cut_resistance: %-8s %6.2f ohm a cut (database had %.2f)" $name [dict get $values $name] $old]
    incr cuts
  }
  if {!$cuts} {
    error "cut_resistance: the database has no cut layer"
  }
}

set_cut_resistance
