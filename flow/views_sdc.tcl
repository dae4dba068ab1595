# Flat copies of a mode's constraints: the hand-off copy and the timing-view copy

lassign $argv mode_sdc handoff_sdc view_sdc

# Files that the mode sources beside itself are pulled in, with their
# comments. Sign-off's own SDC procedures stay a source line.
proc flatten {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  set out {}
  foreach line $lines {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend out "# from $name" {*}[flatten [file join [file dirname $path] $name]] "# end of $name"
    } elseif {[regexp {^\s*source\s} $line] && ![string match *sdc.tcl* $line]} {
      error "views_sdc: $path sources a file that is not beside it: $line"
    } else {
      lappend out $line
    }
  }
  return $out
}

set lines [flatten $mode_sdc]
set head "# [file tail $mode_sdc], flattened by flow/views_sdc.tcl"

set file [open $handoff_sdc w]
puts $file [join [linsert $lines 0 $head] \n]
close $file

# The timing model would count the input driver into every arc, so the
# view's copy leaves the driving cell out and is otherwise the mode's.
set dropped 0
set view {}
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    lappend view "# left out for the timing view: $line"
    incr dropped
  } else {
    lappend view $line
  }
}
set file [open $view_sdc w]
puts $file [join [linsert $view 0 $head] \n]
close $file
puts "views_sdc: [file tail $mode_sdc], [llength $lines] lines, $dropped set_driving_cell left out of the view's copy"
