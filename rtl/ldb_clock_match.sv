// The core root's switch cells, set to pass one clock.
module ldb_clock_match (
  input  logic clk,
  output logic matched_clk
);

  logic gated_clk;
  logic and_clk;

  // These cells match the core root's delay, so synthesis must keep them.
  ldb_clock_gate u_gate (
    .clk       (clk),
    .enable    (1'b1),
    .gated_clk (gated_clk)
  );

  (* keep *)
  sg13g2_and2_1 u_and (
    .A (gated_clk),
    .B (1'b1),
    .X (and_clk)
  );

  (* keep *)
  sg13g2_or2_1 u_or (
    .A (1'b0),
    .B (and_clk),
    .X (matched_clk)
  );

endmodule
