# West edge, north half: link A front end

# The front end forwards its link clock with the samples, so these budgets count
# from the edge at the clock pin and not from the mean arrival at the registers.
# Samples are valid 5.4 ns to 14.1 ns after the rising edge and are captured on
# the falling edge.
set_input_delay -clock clk_la -max 5.4 [get_ports la_smp*]
set_input_delay -clock clk_la -min 0.632 [get_ports la_smp*]
set_output_delay -clock clk_la -max 6.1 [get_ports la_code*]
set_output_delay -clock clk_la -min 0.0 [get_ports la_code*]
