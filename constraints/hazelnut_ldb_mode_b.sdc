# mode_b: single link 720p60, clk_core from clk_la, link B idle

source [file join [file dirname [info script]] hazelnut_ldb_clocks.sdc]

# mode and test pins
# The scan clock is held low outside shift.
set_case_analysis 1 [get_ports mode_sel]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_tst]

# The switch's enable flops hold the clk_pll branch closed in this mode, and the
# mode_sel case above stops at their synchronizer. Tie the branch's input of the
# output cell so that only clk_la reaches clk_core.
set_case_analysis 0 [get_pins u_clock_hub.u_switch.u_out/B1]

# core clock at the glitch-free mux output
# Link A to core paths are timed as one clock in this mode.
create_generated_clock -name clk_core -source [get_ports clk_la] -master_clock clk_la \
  -combinational [get_pins u_clock_hub.u_switch.u_out/X]
set_clock_uncertainty -setup 0.404 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
# No high or low phase at the mux output may be shorter than 4 ns.
set_min_pulse_width 4.0 [get_clocks clk_core]

# crossings
# The clocks are asynchronous. Each crossing keeps a bound of the shorter period
# so that synchronizer inputs and qualified words settle within one cycle.
set_max_delay 13.468 -ignore_clock_latency -from [get_clocks clk_lb] -to [get_clocks {clk_la clk_core}]
set_false_path -hold -from [get_clocks clk_lb] -to [get_clocks {clk_la clk_core}]
set_max_delay 13.468 -ignore_clock_latency -from [get_clocks {clk_la clk_core}] -to [get_clocks clk_lb]
set_false_path -hold -from [get_clocks {clk_la clk_core}] -to [get_clocks clk_lb]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {clk_la clk_core}] -to [get_clocks clk_pll]
set_false_path -hold -from [get_clocks {clk_la clk_core}] -to [get_clocks clk_pll]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_pll] -to [get_clocks {clk_la clk_core}]
set_false_path -hold -from [get_clocks clk_pll] -to [get_clocks {clk_la clk_core}]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_lb] -to [get_clocks clk_pll]
set_false_path -hold -from [get_clocks clk_lb] -to [get_clocks clk_pll]

# resets
# Each reset is asserted asynchronously and released through its synchronizer.
set_max_delay 13.468 -ignore_clock_latency -from [get_ports {rst_la_n rst_lb_n}]
set_false_path -hold -from [get_ports {rst_la_n rst_lb_n}]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# scan ports
# scan_en holds every scan mux closed in this mode, so scan_in reaches no
# functional register and scan_out carries no result. The chains still start
# and end on live registers, so both ports keep a bound of one core period.
set_max_delay 13.468 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 13.468 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# port budgets
source /opt/signoff/sdc.tcl

# west edge
source [file join [file dirname [info script]] hazelnut_ldb_link_a.sdc]

# Link B carries nothing in this mode, but its receiver is the same logic on
# the one layout, so its ports keep the mode_a figures. They count from the
# mean clock arrival, since no forwarded clock comes with an idle link.
set link_b [at_mean_arrival clk_lb]
set_input_delay {*}$link_b -max 5.4 [get_ports lb_smp*]
set_input_delay {*}$link_b -min 0.632 [get_ports lb_smp*]
set_output_delay {*}$link_b -max 6.1 [get_ports lb_code*]
set_output_delay {*}$link_b -min 0.0 [get_ports lb_code*]

# east edge, D-PHY PPI at 45% and 50.4% of the period
set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max 6.0606 [get_ports {ppi_data* ppi_req* ppi_lane_en* ppi_clk_req}]
set_output_delay {*}$core -min 0.0 [get_ports {ppi_data* ppi_req* ppi_lane_en* ppi_clk_req}]
set_input_delay {*}$core -max 6.7879 [get_ports ppi_ready]
set_input_delay {*}$core -min 0.0 [get_ports ppi_ready]

# south edge, status
set pll [at_mean_arrival clk_pll]
set_output_delay {*}$pll -max 4.1665 [get_ports sts_*]
set_output_delay {*}$pll -min 0.0 [get_ports sts_*]
