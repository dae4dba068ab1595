# Router settings ahead of each repair after placement

# As in placement, repairs size and buffer but rebuild no logic, so the
# equivalence checker can still pair the netlist with the RTL.
set_opt_config -keep_logic 1
