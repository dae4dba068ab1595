// Clock roots, core clock switch, link clock activity detectors and mode
// control. The core root passes the switch's two cells, the clk_la and clk_pll
// roots a matched copy of them, and every root then a test mux that takes
// clk_tst in test mode.
// The flops in here run on the pin clocks, are reset from rst_core_n (the mode
// strap's synchronizer aside) and are not scanned.
module ldb_clock_hub (
  input  logic clk_la,
  input  logic clk_lb,
  input  logic clk_pll,
  input  logic clk_tst,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_core_n,
  input  logic mode_sel,
  output logic clk_la_root,
  output logic clk_lb_root,
  output logic clk_pll_root,
  output logic clk_core_root,
  output logic core_hold,
  output logic mode_b,
  output logic mode_ready,
  output logic la_dead,
  output logic lb_dead
);

  // hub resets
  logic rst_pll_sync_n;
  logic la_toggle_rst_n;
  logic lb_toggle_rst_n;
  logic la_chain_arst_n;
  logic la_chain_rst_n;

  ldb_reset_sync u_rst_pll (
    .clk       (clk_pll),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (rst_pll_sync_n)
  );

  ldb_reset_sync u_rst_la_toggle (
    .clk       (clk_la),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (la_toggle_rst_n)
  );

  ldb_reset_sync u_rst_lb_toggle (
    .clk       (clk_lb),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (lb_toggle_rst_n)
  );

  // A dead clk_la clears its enable chain at once. The chain is released two
  // clk_la edges after the clock is seen again, never at a random point.
  assign la_chain_arst_n = rst_core_n & ~la_dead;

  ldb_reset_sync u_rst_la_chain (
    .clk       (clk_la),
    .arst_n    (la_chain_arst_n),
    .test_mode (test_mode),
    .rst_n     (la_chain_rst_n)
  );

  // link A activity
  logic       la_toggle;
  logic       la_toggle_seen;
  logic       la_toggle_last;
  logic [1:0] la_idle;

  always_ff @(posedge clk_la or negedge la_toggle_rst_n) begin
    if (!la_toggle_rst_n) begin
      la_toggle <= 1'b0;
    end else begin
      la_toggle <= ~la_toggle;
    end
  end

  ldb_sync u_sync_la_toggle (
    .clk   (clk_pll),
    .rst_n (rst_pll_sync_n),
    .d     (la_toggle),
    .q     (la_toggle_seen)
  );

  // dead from reset until the first change is seen
  always_ff @(posedge clk_pll or negedge rst_pll_sync_n) begin
    if (!rst_pll_sync_n) begin
      la_toggle_last <= 1'b0;
      la_idle <= 2'd0;
      la_dead <= 1'b1;
    end else begin
      la_toggle_last <= la_toggle_seen;
      if (la_toggle_seen != la_toggle_last) begin
        la_idle <= 2'd0;
        la_dead <= 1'b0;
      end else if (la_idle == 2'd3) begin
        la_dead <= 1'b1;
      end else begin
        la_idle <= la_idle + 2'd1;
      end
    end
  end

  // link B activity
  logic       lb_toggle;
  logic       lb_toggle_seen;
  logic       lb_toggle_last;
  logic [1:0] lb_idle;

  always_ff @(posedge clk_lb or negedge lb_toggle_rst_n) begin
    if (!lb_toggle_rst_n) begin
      lb_toggle <= 1'b0;
    end else begin
      lb_toggle <= ~lb_toggle;
    end
  end

  ldb_sync u_sync_lb_toggle (
    .clk   (clk_pll),
    .rst_n (rst_pll_sync_n),
    .d     (lb_toggle),
    .q     (lb_toggle_seen)
  );

  always_ff @(posedge clk_pll or negedge rst_pll_sync_n) begin
    if (!rst_pll_sync_n) begin
      lb_toggle_last <= 1'b0;
      lb_idle <= 2'd0;
      lb_dead <= 1'b1;
    end else begin
      lb_toggle_last <= lb_toggle_seen;
      if (lb_toggle_seen != lb_toggle_last) begin
        lb_idle <= 2'd0;
        lb_dead <= 1'b0;
      end else if (lb_idle == 2'd3) begin
        lb_dead <= 1'b1;
      end else begin
        lb_idle <= lb_idle + 2'd1;
      end
    end
  end

  // mode control
  logic select_la;
  logic pll_on;
  logic la_on;

  ldb_mode_ctrl u_mode_ctrl (
    .clk        (clk_pll),
    .rst_n      (rst_pll_sync_n),
    .mode_sel   (mode_sel),
    .pll_on     (pll_on),
    .la_on      (la_on),
    .select_la  (select_la),
    .mode_b     (mode_b),
    .core_hold  (core_hold),
    .mode_ready (mode_ready)
  );

  // core clock switch
  logic clk_core_raw;

  ldb_clock_switch u_switch (
    .clk_pll   (clk_pll),
    .rst_pll_n (rst_pll_sync_n),
    .clk_la    (clk_la),
    .rst_la_n  (la_chain_rst_n),
    .select_la (select_la),
    .clk_core  (clk_core_raw),
    .pll_on    (pll_on),
    .la_on     (la_on)
  );

  // matched roots
  // The clk_la and clk_pll roots pass a copy of the switch's cells, so that each
  // matches the core root in the mode where clk_core comes from that pin. The
  // clk_lb root and the clk_tst inputs need no match: clk_lb is asynchronous to
  // every other clock, and in shift every root takes clk_tst through its own
  // test mux.
  logic la_matched;
  logic pll_matched;

  ldb_clock_match u_match_la (
    .clk         (clk_la),
    .matched_clk (la_matched)
  );

  ldb_clock_match u_match_pll (
    .clk         (clk_pll),
    .matched_clk (pll_matched)
  );

  // test muxes
  (* keep *)
  sg13g2_mux2_2 u_tmux_la (
    .A0 (la_matched),
    .A1 (clk_tst),
    .S  (test_mode),
    .X  (clk_la_root)
  );

  (* keep *)
  sg13g2_mux2_2 u_tmux_lb (
    .A0 (clk_lb),
    .A1 (clk_tst),
    .S  (test_mode),
    .X  (clk_lb_root)
  );

  (* keep *)
  sg13g2_mux2_2 u_tmux_pll (
    .A0 (pll_matched),
    .A1 (clk_tst),
    .S  (test_mode),
    .X  (clk_pll_root)
  );

  (* keep *)
  sg13g2_mux2_2 u_tmux_core (
    .A0 (clk_core_raw),
    .A1 (clk_tst),
    .S  (test_mode),
    .X  (clk_core_root)
  );

endmodule
