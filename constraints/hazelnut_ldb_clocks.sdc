# Free-running clocks and the port environment, common to every mode

# link A and link B front ends, 74.25 MHz
create_clock -name clk_la -period 13.468 [get_ports clk_la]
create_clock -name clk_lb -period 13.468 [get_ports clk_lb]
set_clock_uncertainty -setup 0.404 [get_clocks {clk_la clk_lb}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_la clk_lb}]

# chip PLL, 120 MHz
create_clock -name clk_pll -period 8.333 [get_ports clk_pll]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pll]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pll]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
