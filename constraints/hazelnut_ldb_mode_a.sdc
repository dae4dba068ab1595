# mode_a: dual link 1080p60, clk_core from clk_pll

source [file join [file dirname [info script]] hazelnut_ldb_clocks.sdc]

# mode and test pins
# The scan clock is held low outside shift.
set_case_analysis 0 [get_ports mode_sel]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_tst]

# The switch's enable flops hold the clk_la branch closed in this mode, and the
# mode_sel case above stops at their synchronizer. Tie the branch's input of the
# output cell so that only clk_pll reaches clk_core.
set_case_analysis 0 [get_pins u_clock_hub.u_switch.u_out/A1]

# core clock at the glitch-free mux output
create_generated_clock -name clk_core -source [get_ports clk_pll] -master_clock clk_pll \
  -combinational [get_pins u_clock_hub.u_switch.u_out/X]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
# No high or low phase at the mux output may be shorter than 4 ns.
set_min_pulse_width 4.0 [get_clocks clk_core]

# crossings
# The clocks are asynchronous. Each crossing keeps a bound of the shorter period
# so that synchronizer inputs and qualified words settle within one cycle.
set_max_delay 13.468 -ignore_clock_latency -from [get_clocks clk_lb] -to [get_clocks clk_la]
set_false_path -hold -from [get_clocks clk_lb] -to [get_clocks clk_la]
set_max_delay 13.468 -ignore_clock_latency -from [get_clocks clk_la] -to [get_clocks clk_lb]
set_false_path -hold -from [get_clocks clk_la] -to [get_clocks clk_lb]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_la] -to [get_clocks {clk_pll clk_core}]
set_false_path -hold -from [get_clocks clk_la] -to [get_clocks {clk_pll clk_core}]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {clk_pll clk_core}] -to [get_clocks clk_la]
set_false_path -hold -from [get_clocks {clk_pll clk_core}] -to [get_clocks clk_la]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_lb] -to [get_clocks {clk_pll clk_core}]
set_false_path -hold -from [get_clocks clk_lb] -to [get_clocks {clk_pll clk_core}]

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
set_max_delay 8.333 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 8.333 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# port budgets
source /opt/signoff/sdc.tcl

# west edge
source [file join [file dirname [info script]] hazelnut_ldb_link_a.sdc]
source [file join [file dirname [info script]] hazelnut_ldb_link_b.sdc]

# east edge, D-PHY PPI
set core [at_mean_arrival clk_core]
set_output_delay {*}$core -max 3.75 [get_ports {ppi_data* ppi_req* ppi_lane_en* ppi_clk_req}]
set_output_delay {*}$core -min 0.0 [get_ports {ppi_data* ppi_req* ppi_lane_en* ppi_clk_req}]
set_input_delay {*}$core -max 4.2 [get_ports ppi_ready]
set_input_delay {*}$core -min 0.0 [get_ports ppi_ready]

# south edge, status
set pll [at_mean_arrival clk_pll]
set_output_delay {*}$pll -max 4.1665 [get_ports sts_*]
set_output_delay {*}$pll -min 0.0 [get_ports sts_*]
