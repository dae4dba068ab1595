// design: the stitched netlist and its chain map, added by make

// testbench
tests/scan_shift/ldb_scan_shift_tb.sv
