// Lock and sticky error status, registered on clk_pll. Each error pulse flips
// a toggle in its own domain, and a change of the toggle seen on clk_pll sets
// the error bit. The clk_pll copies of a toggle are cleared by the reset pin of
// the toggle's domain through a reset synchronizer on clk_pll, so a domain
// reset never reads as an error.
module ldb_status (
  input  logic       clk_pll,
  input  logic       rst_pll_n,
  input  logic       clk_la,
  input  logic       rst_la_n,
  input  logic       clk_lb,
  input  logic       rst_lb_n,
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       rst_la_pll_n,
  input  logic       rst_lb_pll_n,
  input  logic       rst_core_pll_n,
  input  logic       lock_a,
  input  logic       lock_b,
  input  logic       la_dead,
  input  logic       lb_dead,
  input  logic       mode_b,
  input  logic       err_link_a,
  input  logic       err_link_b,
  input  logic       err_deskew,
  input  logic       err_deskew_wr,
  input  logic       err_cfg,
  input  logic       err_buf,
  input  logic       err_pkt,
  output logic [1:0] sts_lock,
  output logic [3:0] sts_err
);

  // error toggles
  logic [2:0] la_toggle;
  logic [1:0] lb_toggle;
  logic       core_toggle;

  always_ff @(posedge clk_la or negedge rst_la_n) begin
    if (!rst_la_n) begin
      la_toggle <= '0;
    end else begin
      la_toggle <= la_toggle ^ {err_cfg | err_buf, err_deskew, err_link_a};
    end
  end

  always_ff @(posedge clk_lb or negedge rst_lb_n) begin
    if (!rst_lb_n) begin
      lb_toggle <= '0;
    end else begin
      lb_toggle <= lb_toggle ^ {err_deskew_wr, err_link_b};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_toggle <= 1'b0;
    end else begin
      core_toggle <= core_toggle ^ err_pkt;
    end
  end

  // toggles seen on clk_pll
  // The reset clears the synchronizer and the last copy on separate nets, so
  // seen ^ last can pulse while it is asserted. The change is therefore
  // registered in a flop under the same reset, and only that flop reaches
  // sts_err.
  logic [5:0] toggle;
  logic [5:0] copy_rst_n;
  logic [5:0] counts;
  logic [5:0] change;

  // Link B is idle in mode_b, so its lock loss, lane range and write-side FIFO
  // events set no flag there.
  logic link_b_counts;

  assign link_b_counts = ~mode_b;
  assign toggle = {core_toggle, lb_toggle, la_toggle};
  assign copy_rst_n = {rst_core_pll_n, rst_lb_pll_n, rst_lb_pll_n, rst_la_pll_n, rst_la_pll_n, rst_la_pll_n};
  assign counts = {1'b1, link_b_counts, link_b_counts, 3'b111};

  for (genvar i = 0; i < 6; i++) begin : g_toggle
    logic seen;
    logic last;
    logic hit;

    ldb_sync u_sync (
      .clk   (clk_pll),
      .rst_n (copy_rst_n[i]),
      .d     (toggle[i]),
      .q     (seen)
    );

    always_ff @(posedge clk_pll or negedge copy_rst_n[i]) begin
      if (!copy_rst_n[i]) begin
        last <= 1'b0;
        hit <= 1'b0;
      end else begin
        last <= seen;
        hit <= (seen ^ last) & counts[i];
      end
    end

    assign change[i] = hit;
  end

  // lock
  logic lock_a_seen;
  logic lock_b_seen;

  ldb_sync u_sync_lock_a (
    .clk   (clk_pll),
    .rst_n (rst_pll_n),
    .d     (lock_a),
    .q     (lock_a_seen)
  );

  ldb_sync u_sync_lock_b (
    .clk   (clk_pll),
    .rst_n (rst_pll_n),
    .d     (lock_b),
    .q     (lock_b_seen)
  );

  // outputs
  always_ff @(posedge clk_pll or negedge rst_pll_n) begin
    if (!rst_pll_n) begin
      sts_lock <= '0;
      sts_err <= '0;
    end else begin
      sts_lock[0] <= lock_a_seen & ~la_dead;
      sts_lock[1] <= lock_b_seen & ~lb_dead & ~mode_b;
      sts_err[0] <= sts_err[0] | change[0];
      sts_err[1] <= sts_err[1] | change[3];
      sts_err[2] <= sts_err[2] | change[1] | change[4];
      sts_err[3] <= sts_err[3] | change[2] | change[5];
    end
  end

endmodule
