// Black box of the chip PLL: its 120 MHz output, which drives clk_pll of
// hazelnut_ldb. The reference, lock and control pins are left out.
module chip_pll (
  output clk_out
);
endmodule
