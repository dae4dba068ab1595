// The core root's switch cells, set to pass one clock.
module ldb_clock_match (
  input  logic clk,
  output logic matched_clk
);

  logic gated_clk;

  // These cells match the core root's delay, so synthesis must keep them.
  ldb_clock_gate u_gate (
    .clk       (clk),
    .enable    (1'b1),
    .gated_clk (gated_clk)
  );

  (* keep *)
  sg13g2_a21o_1 u_out (
    .A1 (gated_clk),
    .A2 (1'b1),
    .B1 (1'b0),
    .X  (matched_clk)
  );

endmodule
