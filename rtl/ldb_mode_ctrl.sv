// Mode control on clk_pll. When the synchronized mode_sel differs from the
// current mode, core_hold is raised, the switch's select follows one cycle
// later, and the new mode is taken once the new source's enable chain is on.
// core_hold falls one cycle after that, and a switch that has started always
// completes before mode_sel is looked at again.
// rst_core_n clears the mode register to mode_a but holds the core until the
// first idle cycle finds the mode equal to mode_sel, which in mode_b is after
// a full switch. mode_ready rises then and stays high until the next reset.
module ldb_mode_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic mode_sel,
  input  logic pll_on,
  input  logic la_on,
  output logic select_la,
  output logic mode_b,
  output logic core_hold,
  output logic mode_ready
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT,
    RELEASE
  } state_t;

  state_t state;
  logic   mode_sel_seen;
  logic   new_source_on;

  // The strap's synchronizer has no reset, so that it holds mode_sel already
  // on the first edge after rst_core_n.
  ldb_sync u_sync_mode (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (mode_sel),
    .q     (mode_sel_seen)
  );

  assign new_source_on = select_la ? la_on : pll_on;

  // core_hold has a flop of its own, because it drives an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      select_la <= 1'b0;
      mode_b <= 1'b0;
      core_hold <= 1'b1;
      mode_ready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (mode_sel_seen != mode_b) begin
            core_hold <= 1'b1;
            state <= HOLD;
          end else begin
            core_hold <= 1'b0;
            mode_ready <= 1'b1;
          end
        end
        HOLD: begin
          select_la <= ~mode_b;
          state <= WAIT;
        end
        WAIT: begin
          if (new_source_on) begin
            mode_b <= select_la;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          core_hold <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
