// Black box of the D-PHY transmitter: the PPI that faces hazelnut_ldb. byte_clk
// is the chip's copy of clk_core (clk_pll in mode_a, clk_la in mode_b). The
// HS and LP lane pins are left out.
module dphy_tx (
  input         byte_clk,
  input  [31:0] data,
  input  [3:0]  req,
  input  [3:0]  lane_en,
  input         clk_req,
  output        ready
);
endmodule
