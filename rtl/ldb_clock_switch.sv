// Glitch-free mux of clk_pll and clk_la onto the raw core clock. Each source
// has an enable chain, a rising-edge flop and then a falling-edge flop on its
// own clock, which opens the source's clock gate only once the other chain is
// seen closed through a synchronizer. The clk_la branch also passes an AND with
// its chain's falling-edge flop, so clearing that chain cuts a clk_la that
// stopped while high.
module ldb_clock_switch (
  input  logic clk_pll,
  input  logic rst_pll_n,
  input  logic clk_la,
  input  logic rst_la_n,
  input  logic select_la,
  output logic clk_core,
  output logic pll_on,
  output logic la_on
);

  logic pll_stage;
  logic pll_enable;
  logic pll_gated;
  logic la_stage;
  logic la_enable;
  logic la_gated;
  logic select_la_seen;
  logic pll_off_seen;

  // clk_pll chain
  ldb_sync u_sync_la_on (
    .clk   (clk_pll),
    .rst_n (rst_pll_n),
    .d     (la_enable),
    .q     (la_on)
  );

  always_ff @(posedge clk_pll or negedge rst_pll_n) begin
    if (!rst_pll_n) begin
      pll_stage <= 1'b0;
    end else begin
      pll_stage <= ~select_la & ~la_on;
    end
  end

  always_ff @(negedge clk_pll or negedge rst_pll_n) begin
    if (!rst_pll_n) begin
      pll_enable <= 1'b0;
    end else begin
      pll_enable <= pll_stage;
    end
  end

  assign pll_on = pll_enable;

  // clk_la chain
  // The select and the clk_pll chain cross as "selected" and "off", so that
  // both synchronizers read as "wait" while the chain comes out of reset.
  ldb_sync u_sync_select (
    .clk   (clk_la),
    .rst_n (rst_la_n),
    .d     (select_la),
    .q     (select_la_seen)
  );

  ldb_sync u_sync_pll_off (
    .clk   (clk_la),
    .rst_n (rst_la_n),
    .d     (~pll_enable),
    .q     (pll_off_seen)
  );

  always_ff @(posedge clk_la or negedge rst_la_n) begin
    if (!rst_la_n) begin
      la_stage <= 1'b0;
    end else begin
      la_stage <= select_la_seen & pll_off_seen;
    end
  end

  always_ff @(negedge clk_la or negedge rst_la_n) begin
    if (!rst_la_n) begin
      la_enable <= 1'b0;
    end else begin
      la_enable <= la_stage;
    end
  end

  // gates and output
  ldb_clock_gate u_gate_pll (
    .clk       (clk_pll),
    .enable    (pll_enable),
    .gated_clk (pll_gated)
  );

  ldb_clock_gate u_gate_la (
    .clk       (clk_la),
    .enable    (la_enable),
    .gated_clk (la_gated)
  );

  // One AND-OR cell joins the branches, so the core root passes two cells
  // ahead of its test mux.
  (* keep *)
  sg13g2_a21o_1 u_out (
    .A1 (la_gated),
    .A2 (la_enable),
    .B1 (pll_gated),
    .X  (clk_core)
  );

endmodule
