// Clock gate of a register bank, one kit cell with its test enable.
module ldb_bank_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The cell's latch holds the enable while clk is high, and scan_en opens
  // the gate for shift.
  (* keep *)
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
