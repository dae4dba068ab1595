// design: the routed netlist, added by make (NETLIST)

// testbench
tests/mode_switch/ldb_link_source.sv
tests/mode_switch/ldb_mode_switch_tb.sv
