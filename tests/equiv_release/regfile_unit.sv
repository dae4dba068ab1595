// Register file behind its reset synchronizer, so that the reset is released
// on the clock as in the block.
module regfile_unit (
  input  logic              clk,
  input  logic              arst_n,
  input  logic              scan_en,
  input  logic              req,
  input  logic [5:0]        addr,
  input  logic [15:0]       data,
  output logic              ack,
  input  logic              shadow_load,
  output logic [63:0][15:0] shadow
);

  logic rst_n;

  ldb_reset_sync u_rst (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (1'b0),
    .rst_n     (rst_n)
  );

  ldb_regfile u_regfile (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req         (req),
    .addr        (addr),
    .data        (data),
    .ack         (ack),
    .shadow_load (shadow_load),
    .shadow      (shadow)
  );

endmodule
