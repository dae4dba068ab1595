// Black box of one 7:1 LVDS receive front end: the port that faces hazelnut_ldb
// (link_clk to clk_la or clk_lb, smp to la_smp or lb_smp, code from la_code or
// lb_code). The LVDS pads' pairs are left out.
module lvds_rx_7to1 (
  input          lvds_clk,
  output         link_clk,
  output [139:0] smp,
  input  [24:0]  code
);
endmodule
