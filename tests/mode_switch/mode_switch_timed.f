// design: the netlist written with the SDF and its clock pin map, added by make

// testbench
tests/mode_switch/ldb_link_source.sv
tests/mode_switch/ldb_clock_pin_probe.sv
tests/mode_switch/ldb_mode_switch_tb.sv
