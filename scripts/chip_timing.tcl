# Chip-level timing of hazelnut_ldb's views with its neighbours, one mode at one corner

source flow/checks.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set neighbours $::env(NEIGHBOURS)
set out $::env(CHIP_TIMING_DIR)
set top $::env(TOP)
set name ${mode}_$corner

# physical views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $views/$top.lef
foreach cell {lvds_rx_7to1 chip_pll dphy_tx} {
  read_lef $neighbours/$cell.lef
}

# timing views of this mode and corner
read_liberty [expr {$corner eq "slow" ? $::env(LIB_SLOW) : $::env(LIB_FAST)}]
read_liberty $views/lib/${top}_$name.lib
read_liberty $neighbours/lvds_rx_7to1.lib
read_liberty $neighbours/chip_pll.lib
read_liberty $neighbours/dphy_tx_[expr {$mode eq "mode_b" ? "mode_b" : "mode_a"}].lib
read_verilog scripts/chip_top.v
link_design ldb_chip

# the block's mean clock arrivals
set file [open $views/lib/${top}_$name.arrival]
foreach line [split [read $file] \n] {
  if {[regexp {^(\w+)\s+(\S+)$} $line -> clock arrival]} { set ::chip_arrival($clock) $arrival }
}
close $file
set ::chip_mode $mode
read_constraints scripts/chip_timing.sdc $out/${name}_sdc.log

# interfaces
# Each row: edge, name, the pins where its paths end, the modes that time it,
# and whether it keeps a hold check. The far ends of the west and east edges
# are the neighbours' own checks.
set interfaces {
  west  "link A samples"       {u_ldb/la_smp*}                                      {mode_a mode_b} hold
  west  "link A codes"         {u_link_a/code*}                                     {mode_a mode_b} hold
  west  "link B samples"       {u_ldb/lb_smp*}                                      {mode_a mode_b} hold
  west  "link B codes"         {u_link_b/code*}                                     {mode_a mode_b} hold
  east  "PPI outputs"          {u_dphy/data* u_dphy/req* u_dphy/lane_en* u_dphy/clk_req} {mode_a mode_b} hold
  east  "ppi_ready"            {u_ldb/ppi_ready}                                    {mode_a mode_b} hold
  south "status"               {sts_*}                                              {mode_a mode_b shift capture} hold
  south "resets"               {u_ldb/rst_la_n u_ldb/rst_lb_n u_ldb/rst_core_n}     {mode_a mode_b shift capture} setup
  south "mode strap"           {u_ldb/mode_sel}                                     {shift capture} setup
  south "scan enable"          {u_ldb/scan_en}                                      {capture} hold
  south "scan inputs"          {u_ldb/scan_in*}                                     {mode_a mode_b} setup
  south "scan inputs"          {u_ldb/scan_in*}                                     {shift capture} hold
  south "scan outputs"         {scan_out*}                                          {mode_a mode_b} setup
  south "scan outputs"         {scan_out*}                                          {shift capture} hold
}
set not_timed {
  shift {u_ldb/la_smp* u_ldb/lb_smp* u_ldb/ppi_ready u_link_a/code* u_link_b/code* u_dphy/data* u_dphy/req* u_dphy/lane_en* u_dphy/clk_req}
    "scan_en selects every flop's scan input, so no sample or ppi_ready is captured, and the neighbours ignore the codes and the PPI while test_mode is high"
  capture {u_ldb/la_smp* u_ldb/lb_smp* u_ldb/ppi_ready u_link_a/code* u_link_b/code* u_dphy/data* u_dphy/req* u_dphy/lane_en* u_dphy/clk_req}
    "the front ends and the D-PHY launch on their own clocks, not in step with clk_tst, so the chip masks the flops behind the samples and ppi_ready in its capture patterns, and the neighbours ignore the codes and the PPI while test_mode is high"
}

proc endpoint_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    set found [get_pins -quiet $pattern]
    if {![llength $found]} { set found [get_ports -quiet $pattern] }
    lappend pins {*}$found
  }
  return $pins
}

# Worst slack of each pin on one side; a pin that no timed path reaches is
# listed as open.
proc slacks {pins side} {
  set worst ""
  set open {}
  foreach pin $pins {
    set paths [find_timing_paths -path_delay $side -to $pin -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
    if {$slack eq "INF" || $slack > 1e20} {
      lappend open [get_full_name $pin]
    } elseif {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  list $worst $open
}

set summary [open $out/$name.txt w]
set misses 0
set opens 0
set covered {}
puts $summary [format "chip %-6s %-4s %-6s %-30s %10s %10s %5s" $mode $corner edge interface "setup(ns)" "hold(ns)" pins]
foreach {edge label patterns modes sides} $interfaces {
  if {$mode ni $modes} continue
  set pins [endpoint_pins $patterns]
  if {![llength $pins]} {
    error "chip_timing: $label matches no pin"
  }
  lappend covered {*}[lmap pin $pins { get_full_name $pin }]
  lassign [slacks $pins max] setup open_setup
  set hold "-"
  set open_hold {}
  if {$sides eq "hold"} {
    lassign [slacks $pins min] hold open_hold
  }
  set open [lsort -unique [concat $open_setup $open_hold]]
  foreach value [list $setup $hold] {
    if {$value ne "-" && $value ne "" && $value < 0} { incr misses }
  }
  incr opens [llength $open]
  set cells {}
  foreach value [list $setup $hold] {
    if {$value eq ""} {
      lappend cells open
    } elseif {$value eq "-"} {
      lappend cells false
    } else {
      lappend cells [format %.3f $value]
    }
  }
  puts $summary [format "chip %-6s %-4s %-6s %-30s %10s %10s %5d%s" $mode $corner $edge $label {*}$cells \
    [llength $pins] [expr {[llength $open] ? "  open: [lrange $open 0 2]" : ""}]]
}

# clock pins
# Period and pulse width at each clock pin of the block, against the clock
# that its neighbour delivers.
foreach {pin label} {u_ldb/clk_la "clk_la from link A" u_ldb/clk_lb "clk_lb from link B" u_ldb/clk_pll "clk_pll from the PLL" u_ldb/clk_tst "clk_tst from the test pad"} {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {![llength [get_property -quiet [get_pins $pin] clocks]]} continue
  foreach check {min_pulse_width min_period} {
    with_output_to_variable text { report_check_types -$check -net $net -verbose -digits 4 }
    if {![regexp {(-?[0-9.]+) +slack} $text -> slack]} {
      puts $summary [format "chip %-6s %-4s %-6s %-30s %10s" $mode $corner clock "$label, [string map {min_ {}} $check]" open]
      incr opens
      continue
    }
    if {$slack < 0} { incr misses }
    puts $summary [format "chip %-6s %-4s %-6s %-30s %10.3f" $mode $corner clock "$label, [string map {min_ {}} $check]" $slack]
  }
}

# anything else left open
# Every endpoint that the timer finds unconstrained must be one of the
# interfaces above or one that this mode leaves untimed for a stated reason.
set excused {}
foreach {excused_mode patterns reason} $not_timed {
  if {$excused_mode ne $mode} continue
  set excused [lmap pin [endpoint_pins $patterns] { get_full_name $pin }]
  puts $summary "chip $mode $corner not timed: [join $patterns { }], because $reason"
}
log_begin $out/${name}_unconstrained.log
check_setup -unconstrained_endpoints -verbose
log_end
set file [open $out/${name}_unconstrained.log]
set text [read $file]
close $file
set stray {}
foreach line [split $text \n] {
  if {![regexp {^  (\S+)$} $line -> endpoint]} continue
  if {$endpoint in $excused || $endpoint in $covered} continue
  lappend stray $endpoint
}
if {[llength $stray]} {
  puts $summary "chip $mode $corner unconstrained outside every interface: [llength $stray], such as [lrange $stray 0 4]"
}
incr opens [llength $stray]

set verdict [expr {$misses || $opens ? "FAIL" : "PASS"}]
puts $summary "chip $mode $corner $verdict: $misses misses, $opens unconstrained endpoints"
close $summary
report_checks -path_delay min_max -group_path_count 5 -digits 3 > $out/${name}_paths.rpt
if {$verdict ne "PASS"} {
  error "chip_timing: $name has $misses misses and $opens unconstrained endpoints, see $out/$name.txt"
}
