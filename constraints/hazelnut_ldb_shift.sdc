# shift: scan shift on clk_tst through the test clock muxes

source [file join [file dirname [info script]] hazelnut_ldb_clocks.sdc]

# scan clock, 25 MHz
create_clock -name clk_tst -period 40.0 [get_ports clk_tst]
set_clock_uncertainty -setup 1.2 [get_clocks clk_tst]
set_clock_uncertainty -hold 0.05 [get_clocks clk_tst]

# mode and test pins
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# crossings
# The unscanned clock switch and activity detectors stay on the free-running clocks.
# Each crossing keeps a bound of the shorter period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_pll] -to [get_clocks clk_tst]
set_false_path -hold -from [get_clocks clk_pll] -to [get_clocks clk_tst]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {clk_la clk_lb}] -to [get_clocks clk_pll]
set_false_path -hold -from [get_clocks {clk_la clk_lb}] -to [get_clocks clk_pll]

# The switch's output cell feeds only the core root's test mux, which takes
# clk_tst in this mode. With both of its branches open, the timer infers a
# gating check of the clk_la chain's enable against clk_pll on that cell, which
# guards no register's clock. The clk_pll branch is tied as in mode_b, which
# leaves the clk_la branch and its own gating check.
set_case_analysis 0 [get_pins u_clock_hub.u_switch.u_out/B1]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_pll] -to [get_clocks {clk_la clk_lb}]
set_false_path -hold -from [get_clocks clk_pll] -to [get_clocks {clk_la clk_lb}]

# asynchronous inputs
# The mode strap reaches the hub's unscanned mode synchronizer on clk_pll.
# test_mode holds every reset synchronizer's clear and output inactive, so the
# raw resets reach no register in test; they keep the bound that every
# asynchronous input has in every mode.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {mode_sel rst_core_n}]
set_false_path -hold -from [get_ports {mode_sel rst_core_n}]
set_max_delay 13.468 -ignore_clock_latency -from [get_ports {rst_la_n rst_lb_n}]
set_false_path -hold -from [get_ports {rst_la_n rst_lb_n}]

# every data port at half the scan period
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_tst]
set inputs [get_ports {ppi_ready scan_in*}]
set_input_delay {*}$scan -max 20.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 20.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]

# The sample pins feed falling-edge flops, so their half period counts from
# the falling edge of clk_tst. The tester changes them just after the rising
# edge, so their hold counts from that edge. Held from the falling edge, the
# hold pad on these pins would break the link B setup of mode_b.
set samples [get_ports {la_smp* lb_smp*}]
set_input_delay {*}$scan -clock_fall -max 20.0 $samples
set_input_delay {*}$scan -min 0.0 -add_delay $samples
