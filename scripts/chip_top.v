// Chip-level timing harness: hazelnut_ldb between its neighbours' black boxes.
// The south edge's ports stand for the chip's control and test logic.
module ldb_chip (
  input         lvds_a_clk,
  input         lvds_b_clk,
  input         rst_la_n,
  input         rst_lb_n,
  input         rst_core_n,
  input         mode_sel,
  input         clk_tst,
  input         test_mode,
  input         scan_en,
  input  [15:0] scan_in,
  output [15:0] scan_out,
  output [1:0]  sts_lock,
  output [3:0]  sts_err
);
  wire         link_a_clk;
  wire         link_b_clk;
  wire [139:0] la_smp;
  wire [139:0] lb_smp;
  wire [24:0]  la_code;
  wire [24:0]  lb_code;
  wire         pll_clk;
  wire         byte_clk;
  wire [31:0]  ppi_data;
  wire [3:0]   ppi_req;
  wire [3:0]   ppi_lane_en;
  wire         ppi_clk_req;
  wire         ppi_ready;

  lvds_rx_7to1 u_link_a (.lvds_clk(lvds_a_clk), .link_clk(link_a_clk), .smp(la_smp), .code(la_code));
  lvds_rx_7to1 u_link_b (.lvds_clk(lvds_b_clk), .link_clk(link_b_clk), .smp(lb_smp), .code(lb_code));
  chip_pll u_pll (.clk_out(pll_clk));

  // The D-PHY's byte clock is clk_core's source: clk_pll in mode_a, link A's
  // clock in mode_b.
  sg13g2_mux2_1 u_byte_clk_mux (.A0(pll_clk), .A1(link_a_clk), .S(mode_sel), .X(byte_clk));
  dphy_tx u_dphy (.byte_clk(byte_clk), .data(ppi_data), .req(ppi_req), .lane_en(ppi_lane_en),
    .clk_req(ppi_clk_req), .ready(ppi_ready));

  hazelnut_ldb u_ldb (
    .clk_la(link_a_clk), .la_smp(la_smp), .la_code(la_code),
    .clk_lb(link_b_clk), .lb_smp(lb_smp), .lb_code(lb_code),
    .clk_pll(pll_clk),
    .ppi_data(ppi_data), .ppi_req(ppi_req), .ppi_lane_en(ppi_lane_en), .ppi_clk_req(ppi_clk_req),
    .ppi_ready(ppi_ready),
    .rst_la_n(rst_la_n), .rst_lb_n(rst_lb_n), .rst_core_n(rst_core_n), .mode_sel(mode_sel),
    .sts_lock(sts_lock), .sts_err(sts_err),
    .clk_tst(clk_tst), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );
endmodule
