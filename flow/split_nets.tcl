# Nets whose extracted resistors leave a pin apart from the others
#
# Run in OpenROAD on a DEF, with the extraction that sign-off makes. The
# layout tool's own extraction joined a net that this one reads as open
# (release 2.3's first layout, net _01865_), so the check is made here. The
# nets found are written one a line to NETS, and with FAIL_ON_SPLIT set any
# such net fails the run.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)
source flow/cut_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)

proc find_root {parent node} {
  upvar $parent up
  while {$up($node) ne $node} {
    set up($node) $up($up($node))
    set node $up($node)
  }
  return $node
}

# one D_NET at a time: its pins from CONN, joined through RES
set file [open $::env(SPEF)]
set names {}
set split {}
set section ""
set nets 0
while {[gets $file line] >= 0} {
  if {$section eq "names"} {
    if {[regexp {^\*(\d+)\s+(\S+)$} $line -> index net_name]} {
      dict set names $index $net_name
      continue
    }
    if {$line ne ""} { set section "" }
  }
  if {$line eq "*NAME_MAP"} {
    set section names
  } elseif {[regexp {^\*D_NET\s+\*(\d+)\s} $line -> index]} {
    set net $index
    set pins {}
    array unset up
    incr nets
  } elseif {$line eq "*CONN"} {
    set section conn
  } elseif {$line eq "*CAP"} {
    set section cap
  } elseif {$line eq "*RES"} {
    set section res
  } elseif {$line eq "*END"} {
    if {[llength $pins] > 1} {
      set roots [lsort -unique [lmap pin $pins { find_root up $pin }]]
      if {[llength $roots] > 1} { lappend split [dict get $names $net] }
    }
    set section ""
  } elseif {$section eq "conn" && [regexp {^\*[IP]\s+(\S+)\s} $line -> pin]} {
    lappend pins $pin
    set up($pin) $pin
  } elseif {$section eq "res" && [regexp {^\d+\s+(\S+)\s+(\S+)\s+\S+} $line -> from to]} {
    foreach node [list $from $to] {
      if {![info exists up($node)]} { set up($node) $node }
    }
    set up([find_root up $from]) [find_root up $to]
  }
}
close $file
if {$nets == 0} {
  puts "split_nets: no net in $::env(SPEF)"
  exit 1
}
set out [open $::env(NETS) w]
foreach net_name $split { puts $out $net_name }
close $out
puts "split_nets: $nets nets extracted, [llength $split] with pins apart[expr {[llength $split] ? ": [join $split]" : ""}]"
if {[info exists ::env(FAIL_ON_SPLIT)] && [llength $split]} {
  puts "split_nets: FAIL"
  exit 1
}
