# West edge, south half: link B front end

# Pin-referenced budgets, as for link A.
set_input_delay -clock clk_lb -max 5.4 [get_ports lb_smp*]
set_input_delay -clock clk_lb -min 0.632 [get_ports lb_smp*]
set_output_delay -clock clk_lb -max 6.1 [get_ports lb_code*]
set_output_delay -clock clk_lb -min 0.0 [get_ports lb_code*]
