// design: the stitched netlist and its chain map with the bank gates, added by make

// testbench
tests/scan_capture/ldb_scan_capture_tb.sv
