# hazelnut_ldb between its neighbours, by clock and interface
# ::chip_mode names the mode, and ::chip_arrival holds the block's mean clock
# arrivals at this corner, from its timing views.

set mode $::chip_mode

# link clocks at the front ends, forwarded to the block with the samples
create_clock -name clk_la -period 13.468 [get_ports lvds_a_clk]
create_clock -name clk_lb -period 13.468 [get_ports lvds_b_clk]
set_clock_uncertainty -setup 0.404 [get_clocks {clk_la clk_lb}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_la clk_lb}]

# chip PLL, 120 MHz
create_clock -name clk_pll -period 8.333 -waveform {0 4.1665} [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pll]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pll]

# scan clock from the test pad
if {$mode in {shift capture}} {
  create_clock -name clk_tst -period 40.0 [get_ports clk_tst]
  set_clock_uncertainty -setup 1.2 [get_clocks clk_tst]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_tst]
}
set_propagated_clock [all_clocks]

# The block's views carry its own 5% derates in every arc, and the neighbours'
# figures are budgets at the pins, so no derate is set here. The chip's own
# trees, given below by their latency, carry the same 5%.
set early [expr {1 - 0.05}]
set late [expr {1 + 0.05}]

# mode and test straps
switch $mode {
  mode_a {
    set_case_analysis 0 [get_ports mode_sel]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports clk_tst]
  }
  mode_b {
    set_case_analysis 1 [get_ports mode_sel]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports clk_tst]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
  }
  default {
    error "chip_timing.sdc: no mode $mode"
  }
}

# west edge, front ends
# Wires between the block and its neighbours count as zero. Each front end
# abuts the west edge, the budgets count at the block's pins, and a link's
# clock runs beside its samples, so any delay common to both cancels.

# east edge, D-PHY
# The block's PPI budgets count from its mean clk_core arrival, so the chip's
# tree must deliver the byte clock at that arrival. It is taken as ideal there.
if {$mode in {mode_a mode_b}} {
  set core $::chip_arrival(clk_core)
  set_clock_latency -min [expr {$early * $core}] [get_pins u_dphy/byte_clk]
  set_clock_latency -max [expr {$late * $core}] [get_pins u_dphy/byte_clk]
}

# In shift every scan flop takes its scan input, so the block captures no
# sample and no ppi_ready, and the codes and PPI outputs toggle with the
# chains. In capture the flops behind the sample pins and ppi_ready do take
# them, but the front ends and the D-PHY launch on their own clocks and not in
# step with clk_tst, so the chip must mask those flops in its patterns. The
# neighbours must ignore the codes and the PPI while test_mode is high, and
# these crossings with the scan clock carry nothing in either mode.
if {$mode in {shift capture}} {
  set_false_path -from [get_clocks {clk_la clk_lb clk_pll}] -to [get_clocks clk_tst]
  set_false_path -from [get_clocks clk_tst] -to [get_clocks {clk_la clk_lb clk_pll}]
}

# south edge, chip logic
# The chip's trees to this logic are balanced to the block's mean arrival, as
# the block's budgets assume, so each budget moves by that arrival here. The
# ports drive and load as in the block's constraints.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_* mode_sel scan_en scan_in*}]
set_load 0.020 [all_outputs]
if {$mode in {mode_a mode_b}} {
  set pll $::chip_arrival(clk_pll)
  set_output_delay -clock clk_pll -max [expr {4.1665 - $early * $pll}] [get_ports sts_*]
  set_output_delay -clock clk_pll -min [expr {0.0 - $late * $pll}] [get_ports sts_*]
} else {
  set scan $::chip_arrival(clk_tst)
  set_input_delay -clock clk_tst -max [expr {20.0 + $late * $scan}] [get_ports scan_in*]
  set_input_delay -clock clk_tst -min [expr {0.0 + $early * $scan}] [get_ports scan_in*]
  set_output_delay -clock clk_tst -max [expr {20.0 - $early * $scan}] [get_ports {scan_out* sts_*}]
  set_output_delay -clock clk_tst -min [expr {0.0 - $late * $scan}] [get_ports {scan_out* sts_*}]
}

# In capture, scan_en comes from the same test logic as scan_in and keeps the
# block's budget of 0 to 10 ns after the rising edge of clk_tst, moved by the
# block's mean arrival like the others. The falling-edge scan flops give its
# tightest setup, half a period after that edge, and the rising-edge flops and
# the bank gates its hold, on that same edge.
if {$mode eq "capture"} {
  set_input_delay -clock clk_tst -max [expr {10.0 + $late * $scan}] [get_ports scan_en]
  set_input_delay -clock clk_tst -min [expr {0.0 + $early * $scan}] [get_ports scan_en]
}

# Resets and the mode strap are asynchronous and released through the block's
# synchronizers, so they keep the block's bound of one period and no hold.
set_max_delay 13.468 -ignore_clock_latency -from [get_ports {rst_la_n rst_lb_n}]
set_false_path -hold -from [get_ports {rst_la_n rst_lb_n}]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
if {$mode in {shift capture}} {
  set_max_delay 8.333 -ignore_clock_latency -from [get_ports mode_sel]
  set_false_path -hold -from [get_ports mode_sel]
}

# In mode_a and mode_b, scan_en holds every scan mux closed, so the scan ports
# keep the block's bound of one core period and no hold.
if {$mode in {mode_a mode_b}} {
  set core [expr {$mode eq "mode_a" ? 8.333 : 13.468}]
  set_max_delay $core -from [get_ports scan_in*]
  set_false_path -hold -from [get_ports scan_in*]
  set_max_delay $core -to [get_ports scan_out*]
  set_false_path -hold -to [get_ports scan_out*]
}
