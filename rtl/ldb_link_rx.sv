// One link receiver: a phase picker per lane and the clock-pattern aligner.
module ldb_link_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [139:0] smp,
  output logic [24:0]  code,
  output logic [23:0]  pix_rgb,
  output logic         pix_hs,
  output logic         pix_vs,
  output logic         pix_de,
  output logic         pix_res,
  output logic         pix_valid,
  output logic         locked,
  output logic         err
);

  logic [4:0][6:0] bits;
  logic [4:0]      slip_later;
  logic [4:0]      slip_earlier;
  logic [4:0]      lost_bit;
  logic [4:0]      wrap_pending;
  logic [4:0]      lane_sp [5];
  logic            clock_settled;
  logic            load;

  // data lanes
  ldb_phase_picker u_picker_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp          (smp[27:0]),
    .load         (load),
    .load_sp      (lane_sp[4]),
    .load_code    (code[24:20]),
    .sp           (lane_sp[0]),
    .code         (code[4:0]),
    .bits         (bits[0]),
    .slip_later   (slip_later[0]),
    .slip_earlier (slip_earlier[0]),
    .lost_bit     (lost_bit[0]),
    .wrap_pending (wrap_pending[0]),
    .settled      ()
  );

  ldb_phase_picker u_picker_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp          (smp[55:28]),
    .load         (load),
    .load_sp      (lane_sp[4]),
    .load_code    (code[24:20]),
    .sp           (lane_sp[1]),
    .code         (code[9:5]),
    .bits         (bits[1]),
    .slip_later   (slip_later[1]),
    .slip_earlier (slip_earlier[1]),
    .lost_bit     (lost_bit[1]),
    .wrap_pending (wrap_pending[1]),
    .settled      ()
  );

  ldb_phase_picker u_picker_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp          (smp[83:56]),
    .load         (load),
    .load_sp      (lane_sp[4]),
    .load_code    (code[24:20]),
    .sp           (lane_sp[2]),
    .code         (code[14:10]),
    .bits         (bits[2]),
    .slip_later   (slip_later[2]),
    .slip_earlier (slip_earlier[2]),
    .lost_bit     (lost_bit[2]),
    .wrap_pending (wrap_pending[2]),
    .settled      ()
  );

  ldb_phase_picker u_picker_3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp          (smp[111:84]),
    .load         (load),
    .load_sp      (lane_sp[4]),
    .load_code    (code[24:20]),
    .sp           (lane_sp[3]),
    .code         (code[19:15]),
    .bits         (bits[3]),
    .slip_later   (slip_later[3]),
    .slip_earlier (slip_earlier[3]),
    .lost_bit     (lost_bit[3]),
    .wrap_pending (wrap_pending[3]),
    .settled      ()
  );

  // clock lane, never loaded
  ldb_phase_picker u_picker_4 (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp          (smp[139:112]),
    .load         (1'b0),
    .load_sp      (5'd0),
    .load_code    (5'd0),
    .sp           (lane_sp[4]),
    .code         (code[24:20]),
    .bits         (bits[4]),
    .slip_later   (slip_later[4]),
    .slip_earlier (slip_earlier[4]),
    .lost_bit     (lost_bit[4]),
    .wrap_pending (wrap_pending[4]),
    .settled      (clock_settled)
  );

  ldb_link_aligner u_aligner (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .bits          (bits),
    .slip_later    (slip_later),
    .slip_earlier  (slip_earlier),
    .lost_bit      (lost_bit),
    .clock_wrap    (wrap_pending[4]),
    .clock_settled (clock_settled),
    .load          (load),
    .pix_rgb       (pix_rgb),
    .pix_hs        (pix_hs),
    .pix_vs        (pix_vs),
    .pix_de        (pix_de),
    .pix_res       (pix_res),
    .pix_valid     (pix_valid),
    .locked        (locked),
    .err           (err)
  );

endmodule
