// design
rtl/ldb_sync.sv
rtl/ldb_reset_sync.sv
rtl/ldb_clock_gate.sv
rtl/ldb_bank_gate.sv
rtl/ldb_clock_switch.sv
rtl/ldb_mode_ctrl.sv
rtl/ldb_clock_match.sv
rtl/ldb_clock_hub.sv
rtl/ldb_status.sv
rtl/ldb_phase_picker.sv
rtl/ldb_link_aligner.sv
rtl/ldb_link_rx.sv
rtl/ldb_deskew_fifo.sv
rtl/ldb_pixel_merge.sv
rtl/ldb_sram_2p512x32.sv
rtl/ldb_line_buffer.sv
rtl/ldb_cfg_rx.sv
rtl/ldb_regfile.sv
rtl/ldb_dsi_packetizer.sv
rtl/hazelnut_ldb.sv

// testbench
tests/mode_switch/ldb_link_source.sv
tests/mode_switch/ldb_mode_switch_tb.sv
