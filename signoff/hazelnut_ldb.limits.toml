# Hazelnut-LDB sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = ["clk_pll"]
modes = ["mode_a", "mode_b", "shift", "capture"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_core"]
modes = ["mode_a"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_core"]
modes = ["mode_b"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.404]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

[[timing.clock]]
name = ["clk_la", "clk_lb"]
modes = ["mode_a", "mode_b", "shift", "capture"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.404]

[[timing.clock]]
name = ["clk_tst"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west edge, LVDS front ends
# The front ends send the link clock with the samples, so these budgets count from the clock pin.
[[timing.port]]
name = ["la_smp*"]
against = "pin"
modes = ["mode_a", "mode_b"]
input_ns = [0.632, 5.4]

[[timing.port]]
name = ["lb_smp*"]
against = "pin"
modes = ["mode_a"]
input_ns = [0.632, 5.4]

[[timing.port]]
name = ["la_code*"]
against = "pin"
modes = ["mode_a", "mode_b"]
output_ns = [0.0, 6.1]

[[timing.port]]
name = ["lb_code*"]
against = "pin"
modes = ["mode_a"]
output_ns = [0.0, 6.1]

# east edge, D-PHY PPI
[[timing.port]]
name = ["ppi_ready"]
modes = ["mode_a"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["ppi_ready"]
modes = ["mode_b"]
input_pct = [0.0, 50.4]

[[timing.port]]
name = ["ppi_*"]
modes = ["mode_a"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["ppi_*"]
modes = ["mode_b"]
output_pct = [0.0, 45.0]

# south edge, chip and test
[[timing.port]]
name = ["sts_*"]
modes = ["mode_a", "mode_b"]
output_pct = [0.0, 50.0]

# In capture, scan_en must change after a rising edge of clk_tst and settle
# before the falling edge at which the falling-edge scan flops capture, so it
# has a quarter of the test period. Every other port keeps shift's half period.
[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput
[[goal]]
figure = "bench_ppi_bytes_per_cycle_a"
min = 3.95

[[goal]]
figure = "bench_ppi_bytes_per_cycle_b"
min = 2.95

# Outline: 4:3 at 53% starting utilization, derived from the netlist. Release
# 2.0's clock-gated netlist gives 2313.12 x 1735.02 um (4,013,309 um2), and the
# goal holds it to about 1%. Releases 1.1 and 1.2 had 2342.40 x 1757.70 um.
[[goal]]
figure = "die_area_um2"
min = 3973000
max = 4054000
