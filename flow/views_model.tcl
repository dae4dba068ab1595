# Liberty timing view of one mode at one corner

source flow/checks.tcl
set views $::env(VIEWS_DIR)
set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set name ${top}_${mode}_$corner

# One corner a session: with both loaded, the fast view takes the slow
# corner's clock-to-output times.
switch $corner {
  slow {
    read_liberty $::env(LIB_SLOW)
    read_liberty $::env(SRAM_LIB_SLOW)
  }
  fast {
    read_liberty $::env(LIB_FAST)
    read_liberty $::env(SRAM_LIB_FAST)
  }
  default { error "views_model: no corner $corner" }
}
read_db $::env(VIEWS_DB)
read_spef $views/${top}_$corner.spef
set ::clock_tree_built 1
read_constraints $views/logs/${top}_${mode}_view.sdc $views/logs/${name}_sdc.log
set_propagated_clock [all_clocks]

set lib $views/lib/$name.lib
write_timing_model -library_name $name -cell_name $top $lib

# mean clock arrivals
# The port budgets count from these, so the chip's trees to the logic across
# a port must arrive with them.
set file [open $views/lib/$name.arrival w]
puts $file "# mean clock arrival (ns) at the rising-edge registers of $top, $mode, $corner"
foreach clock [all_clocks] {
  set arrival [mean_clock_arrival [get_name $clock]]
  if {$arrival != 0.0} {
    puts $file [format "%-9s %.4f" [get_name $clock] $arrival]
  }
}
close $file

# pulse widths on the clock pins
# The writer adds up the tree's spread of rising and falling edges without
# the reconvergence credit that the block's own check takes, which puts
# clk_pll's demand above its half period in mode_a. Each pin's demand is
# measured here instead: one phase of the clock is squeezed at its source
# until the block's check fails, and the shortest phase that passes is written
# into the view.
proc worst_pulse {} {
  with_output_to_variable text { report_check_types -min_pulse_width -verbose -digits 4 }
  if {![regexp {(-?[0-9.]+) +slack} $text -> slack]} {
    error "views_model: no pulse width check in this mode"
  }
  return $slack
}

proc demand {clock phase base} {
  lassign [lmap time [$clock waveform] { sta::time_sta_ui $time }] rise fall
  set high [expr {$fall - $rise}]
  set width [expr {$phase eq "high" ? $high : [sta::time_sta_ui [$clock period]] - $high}]
  set squeeze [expr {$width - 0.05}]
  set_clock_latency -source -fall [expr {$phase eq "high" ? -$squeeze : $squeeze}] $clock
  set worst [worst_pulse]
  unset_clock_latency -source $clock
  if {$worst >= $base} {
    error "views_model: squeezing the $phase phase of [get_name $clock] moved no pulse width check"
  }
  expr {$width - ($worst + $squeeze)}
}

set file [open $lib]
set text [read $file]
close $file
set base [worst_pulse]
set log [open $views/lib/$name.pulse w]
puts $log "# shortest phase (ns) at each clock pin of $top for which the block's pulse width checks pass, $mode, $corner"
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![$clock is_propagated] || [get_property $clock is_generated]} continue
  set pin [get_full_name [lindex $sources 0]]
  set quoted [string map {[ \\[ ] \\]} $pin]
  set at [regexp -indices -inline "\n    pin\\(\"$quoted\"\\) \{" $text]
  if {![llength $at]} continue
  set start [lindex $at 0 1]
  set end [string first "\n    \}\n" $text $start]
  set body [string range $text $start $end]
  if {![regexp -indices {timing_type : min_pulse_width;.*?\n      \}} $body group]} continue
  lassign $group from to
  set group_text [string range $body $from $to]
  foreach {phase kind} {high rise low fall} {
    set need [demand $clock $phase $base]
    if {![regexp "${kind}_constraint\\(\[^)\]*\\) \{\n values\\(\"(\[^\"\]*)\"\\)" $group_text -> values]} {
      error "views_model: no $kind constraint on the pulse width of $pin"
    }
    set values [split $values ,]
    set offset [expr {$need - [lindex $values 0]}]
    set fixed [join [lmap value $values { format %.5f [expr {$value + $offset}] }] ,]
    regsub "(${kind}_constraint\\(\[^)\]*\\) \{\n values\\(\")\[^\"\]*" $group_text "\\1$fixed" group_text
    puts $log [format "%-8s %-4s written %.4f, measured %.4f" $pin $phase [lindex $values 0] $need]
  }
  set body [string replace $body $from $to $group_text]
  set text [string replace $text $start $end $body]
}
close $log
# clock-to-output arcs
# The writer leaves the block's 5% derates out of the clock-to-output arcs, so
# their early and late times differ by a few ps where the block's own paths
# differ by about a tenth of their delay. Each output's late and early tables
# are moved to the block's own latest and earliest arrival, read at the port
# load of the constraints and an ideal clock edge at the pin. A chip's timer
# adds the view's own pin capacitance (the block's wire to the port) to the
# load, so the tables are read there.
set file [open $views/logs/${top}_${mode}_view.sdc]
if {![regexp -line {^set_load\s+(\S+)\s+\[all_outputs\]} [read $file] -> port_load]} {
  error "views_model: the constraints set no load on the outputs"
}
close $file

set templates {}
foreach {match template body} [regexp -all -inline {lu_table_template\(([^)]*?)\) \{\n(.*?)\n  \}} $text] {
  set variables [lmap {match variable} [regexp -all -inline {variable_\d : (\w+);} $body] { set variable }]
  set indices [lmap {match index} [regexp -all -inline {index_\d\("([^"]*)"\)} $body] { split $index , }]
  dict set templates $template [list $variables $indices]
}

# A table's value for an ideal input edge at the given load
proc table_value {templates template values load} {
  lassign [dict get $templates $template] variables indices
  set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row \"] , }]
  if {$variables eq "input_net_transition total_output_net_capacitance"} {
    if {[lindex $indices 0 0] != 0} { error "views_model: $template has no row for an ideal edge" }
    set loads [lindex $indices 1]
  } elseif {$variables eq "total_output_net_capacitance"} {
    set loads [lindex $indices 0]
  } else {
    error "views_model: $template is not a delay table by load"
  }
  set row [lindex $rows 0]
  for {set at 0} {$at < [llength $loads] - 2 && $load > [lindex $loads [expr {$at + 1}]]} {incr at} {}
  set x0 [lindex $loads $at]
  set x1 [lindex $loads [expr {$at + 1}]]
  set y0 [lindex $row $at]
  set y1 [lindex $row [expr {$at + 1}]]
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

set log [open $views/lib/$name.outputs w]
puts $log "# clock-to-output times (ns) of $top at a load of $port_load pF beside the view's pin capacitance, $mode, $corner: the block's own, and the view's as written"
foreach port [all_outputs] {
  set port_name [get_full_name $port]
  set arrival {}
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -to $port -group_path_count 1]
    if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e20} {
      dict set arrival $side [get_property [lindex $paths 0] arrival]
    }
  }
  if {![dict size $arrival]} continue
  set quoted [string map {[ \\[ ] \\]} $port_name]
  set at [regexp -indices -inline "\n    pin\\(\"$quoted\"\\) \{" $text]
  if {![llength $at]} { error "views_model: no pin $port_name in the view" }
  set start [lindex $at 0 1]
  set end [string first "\n    \}\n" $text $start]
  set body [string range $text $start $end]
  if {![regexp {\n      capacitance : ([0-9.eE+-]+);} $body -> pin_load]} {
    error "views_model: $port_name has no capacitance in the view"
  }
  set groups [regexp -all -indices -inline {\n      timing\(\) \{\n.*?\n      \}} $body]
  if {[llength $groups] != 2} { error "views_model: $port_name has [llength $groups] timing groups, not one late and one early" }
  set line [format "%-14s" $port_name]
  foreach group [lreverse $groups] {
    lassign $group from to
    set group_text [string range $body $from $to]
    if {![string match "*timing_type : rising_edge;*" $group_text]} { error "views_model: $port_name is not launched by a rising edge" }
    set side [expr {[string match "*sdf_cond*" $group_text] ? "min" : "max"}]
    if {![dict exists $arrival $side]} continue
    set written {}
    foreach kind {cell_rise cell_fall} {
      if {![regexp "$kind\\((\\w+)\\) \{\n values\\((\[^)\]*)\\);" $group_text -> template values]} {
        error "views_model: no $kind table on $port_name"
      }
      lappend written [table_value $templates $template $values [expr {$port_load + $pin_load}]]
    }
    set written [tcl::mathfunc::$side {*}$written]
    set offset [expr {[dict get $arrival $side] - $written}]
    foreach kind {cell_rise cell_fall} {
      regexp "$kind\\((\\w+)\\) \{\n values\\((\[^)\]*)\\);" $group_text -> template values
      set moved [regsub -all {[-0-9.eE+]+} $values "\[format %.5f \[expr {&+$offset}\]\]"]
      set moved [subst -nobackslashes -novariables $moved]
      set group_text [string map [list "$kind\($template) \{\n values\($values);" "$kind\($template) \{\n values\($moved);"] $group_text]
    }
    set body [string replace $body $from $to $group_text]
    append line [format "  %s block %.4f view %.4f" [expr {$side eq "max" ? "late" : "early"}] [dict get $arrival $side] $written]
  }
  set text [string replace $text $start $end $body]
  puts $log $line
}
close $log

set text [string map [list "library ($name) \{\n" "library ($name) \{\n  /* min_pulse_width on the clock pins and the clock-to-output times set from the block's own paths by flow/views_model.tcl */\n"] $text]
set file [open $lib w]
puts -nonewline $file $text
close $file
puts "views_model: $lib"
