// Moves link B pixels into clk_la and pairs them with a fixed-delay copy of link A.
//
// Link B writes every valid DE pixel into a flop FIFO of DESKEW_DEPTH + 6
// entries, marking the first of each line. Both pointers run through the 2N
// central states of a reflected Gray code, so every step, the wrap included,
// changes one bit. Link A is delayed by DESKEW_DEPTH/2 + 4 cycles, and at its
// DE rising edge we read a line from the FIFO if a first word is at the head.
// Otherwise the line's link B pixels are zero, err pulses and we drop words
// until the next first word.
module ldb_deskew_fifo #(
  parameter int DESKEW_DEPTH = 32
) (
  input  logic        clk_wr,
  input  logic        rst_wr_n,
  input  logic        scan_en,
  input  logic [23:0] wr_rgb,
  input  logic        wr_de,
  input  logic        wr_valid,
  input  logic        clk_rd,
  input  logic        rst_rd_n,
  input  logic        mode_b,
  input  logic [23:0] a_rgb,
  input  logic        a_hs,
  input  logic        a_vs,
  input  logic        a_de,
  input  logic        a_valid,
  output logic [23:0] out_rgb,
  output logic        out_hs,
  output logic        out_vs,
  output logic        out_de,
  output logic        out_valid,
  output logic [23:0] out_b_rgb,
  output logic        err,
  output logic        err_wr
);

  // Each link's word framing can move its pixels by up to a cycle, so link B
  // reaches this module less than DESKEW_DEPTH/2 + 1 cycles either way from
  // link A. The delay covers that lag, the write, both synchronizer stages and
  // the decision one stage before its end. The entries cover the delay, the
  // lead and the write side seeing the read pointer late.
  localparam int SYNC_CYCLES = 3;
  localparam int DELAY = DESKEW_DEPTH / 2 + SYNC_CYCLES + 1;
  localparam int ENTRIES = DELAY + DESKEW_DEPTH / 2 + 2;
  localparam int PTR_BITS = $clog2(2 * ENTRIES);
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam logic [PTR_BITS-1:0] FIRST_STATE = PTR_BITS'(2 ** (PTR_BITS - 1) - ENTRIES);
  localparam logic [PTR_BITS-1:0] LAST_STATE = PTR_BITS'(2 ** (PTR_BITS - 1) + ENTRIES - 1);
  localparam logic [PTR_BITS-1:0] FULL_FILL = PTR_BITS'(ENTRIES);
  localparam logic [PTR_BITS-1:0] STATES = PTR_BITS'(2 * ENTRIES);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ENTRIES - 1);
  localparam int WAIT_BITS = $clog2(ENTRIES + 1);
  localparam logic [WAIT_BITS-1:0] STALE_WAIT = WAIT_BITS'(ENTRIES);

  function automatic logic [PTR_BITS-1:0] to_gray(logic [PTR_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] from_gray(logic [PTR_BITS-1:0] code);
    logic [PTR_BITS-1:0] value;
    value[PTR_BITS-1] = code[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  function automatic logic [PTR_BITS-1:0] step(logic [PTR_BITS-1:0] state);
    return (state == LAST_STATE) ? FIRST_STATE : state + 1'b1;
  endfunction

  function automatic logic [INDEX_BITS-1:0] entry_of(logic [PTR_BITS-1:0] state);
    logic [PTR_BITS-1:0] offset;
    offset = state - FIRST_STATE;
    if (offset >= FULL_FILL) begin
      offset = offset - FULL_FILL;
    end
    return offset[INDEX_BITS-1:0];
  endfunction

  // FIFO store
  logic [23:0] fifo_rgb [ENTRIES];
  logic        fifo_first [ENTRIES];

  // pointers
  logic [PTR_BITS-1:0]   wr_bin;
  logic [PTR_BITS-1:0]   wr_gray;
  logic [INDEX_BITS-1:0] wr_index;
  logic [PTR_BITS-1:0]   rd_bin;
  logic [PTR_BITS-1:0]   rd_gray;
  logic [INDEX_BITS-1:0] rd_index;

  // write side
  logic                  wr_alive;
  logic                  wr_blank;
  logic [PTR_BITS-1:0]   rd_gray_wr;
  logic [PTR_BITS-1:0]   rd_bin_wr;
  logic [PTR_BITS-1:0]   wr_fill;
  logic                  wr_full;
  logic                  wr_pixel;
  logic                  wr_push;
  logic [PTR_BITS-1:0]   wr_bin_next;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_sync_rd_ptr
    ldb_sync u_sync (
      .clk   (clk_wr),
      .rst_n (rst_wr_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_wr[i])
    );
  end

  // The fill counts round the 2N states in use: where the write pointer has
  // wrapped and the read pointer has not, the difference takes 2N more. Equal
  // states mean empty, and a fill of N means full.
  assign rd_bin_wr = from_gray(rd_gray_wr);
  assign wr_fill = (wr_bin >= rd_bin_wr) ? wr_bin - rd_bin_wr : wr_bin - rd_bin_wr + STATES;
  assign wr_full = wr_fill == FULL_FILL;
  assign wr_pixel = wr_alive & wr_valid & wr_de;
  assign wr_push = wr_pixel & ~wr_full;
  assign wr_bin_next = step(wr_bin);

  always_ff @(posedge clk_wr or negedge rst_wr_n) begin
    if (!rst_wr_n) begin
      wr_alive <= 1'b0;
      wr_blank <= 1'b0;
      wr_bin <= FIRST_STATE;
      wr_gray <= to_gray(FIRST_STATE);
      wr_index <= '0;
      err_wr <= 1'b0;
    end else begin
      wr_alive <= 1'b1;
      wr_blank <= wr_valid & ~wr_de;
      err_wr <= wr_pixel & wr_full;
      if (wr_push) begin
        wr_bin <= wr_bin_next;
        wr_gray <= to_gray(wr_bin_next);
        wr_index <= (wr_index == LAST_INDEX) ? '0 : wr_index + 1'b1;
      end
    end
  end

  // Each entry takes the clock only when it is written, through four gates
  // of at most seven bits each.
  localparam int GROUPS = 4;
  localparam int GROUP_BITS = 7;

  logic [24:0] wr_word;

  assign wr_word = {wr_blank, wr_rgb};

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [24:0]       word;
    logic [GROUPS-1:0] entry_clk;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      ldb_bank_gate u_gate (
        .clk       (clk_wr),
        .enable    (wr_push & (wr_index == INDEX_BITS'(entry))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk[group])
      );
    end

    for (genvar b = 0; b < 25; b++) begin : g_bit
      always_ff @(posedge entry_clk[b / GROUP_BITS]) begin
        word[b] <= wr_word[b];
      end
    end

    assign fifo_rgb[entry] = word[23:0];
    assign fifo_first[entry] = word[24];
  end

  // link A delay
  logic [DELAY-1:0][3:0]  a_ctrl_delay;
  logic [DELAY-1:0][23:0] a_rgb_delay;

  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      a_ctrl_delay <= '0;
    end else begin
      a_ctrl_delay <= {a_ctrl_delay[DELAY-2:0], {a_valid, a_de, a_vs, a_hs}};
    end
  end

  // A stage's pixel loads only when the pixel behind it is a valid DE pixel,
  // through three gates of eight bits, since the pixel is read only at DE.
  // Each stage's control bits tell whether its pixel is current.
  logic [DELAY-1:0] a_rgb_load;

  assign a_rgb_load[0] = a_valid & a_de;

  for (genvar stage = 0; stage < DELAY; stage++) begin : g_stage
    logic [23:0] pixel_in;
    logic [23:0] pixel;
    logic [2:0]  stage_clk;

    if (stage == 0) begin : g_first
      assign pixel_in = a_rgb;
    end else begin : g_next
      assign pixel_in = a_rgb_delay[stage-1];
      assign a_rgb_load[stage] = a_ctrl_delay[stage-1][3] & a_ctrl_delay[stage-1][2];
    end

    for (genvar group = 0; group < 3; group++) begin : g_group
      ldb_bank_gate u_gate (
        .clk       (clk_rd),
        .enable    (a_rgb_load[stage]),
        .scan_en   (scan_en),
        .gated_clk (stage_clk[group])
      );
    end

    for (genvar b = 0; b < 24; b++) begin : g_bit
      always_ff @(posedge stage_clk[b / 8]) begin
        pixel[b] <= pixel_in[b];
      end
    end

    assign a_rgb_delay[stage] = pixel;
  end

  assign {out_valid, out_de, out_vs, out_hs} = a_ctrl_delay[DELAY-1];
  assign out_rgb = a_rgb_delay[DELAY-1];

  // read side
  typedef enum logic [1:0] {
    RD_FLUSH,
    RD_HUNT,
    RD_WAIT,
    RD_LINE
  } rd_state_t;

  rd_state_t             rd_state;
  logic [PTR_BITS-1:0]   wr_gray_rd;
  logic                  wr_alive_rd;
  logic [PTR_BITS-1:0]   wr_bin_rd;
  logic [PTR_BITS-1:0]   rd_bin_next;

  for (genvar i = 0; i < PTR_BITS; i++) begin : g_sync_wr_ptr
    ldb_sync u_sync (
      .clk   (clk_rd),
      .rst_n (rst_rd_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_rd[i])
    );
  end

  ldb_sync u_sync_wr_alive (
    .clk   (clk_rd),
    .rst_n (rst_rd_n),
    .d     (wr_alive),
    .q     (wr_alive_rd)
  );

  assign wr_bin_rd = from_gray(wr_gray_rd);
  assign rd_bin_next = step(rd_bin);

  // The decision for a pixel is taken one stage before the delay's end, so
  // that the link B word leaves together with its link A pixel.
  logic next_active;
  logic next_start;
  logic empty;
  logic head_first;
  logic [23:0] head_rgb;
  logic head_start;
  logic head_more;
  logic hold_off;
  logic flush;
  logic in_line;
  logic take_start;
  logic miss_start;
  logic take_more;
  logic miss_more;
  logic drop;
  logic stale;
  logic gone;
  logic rd_pop;
  logic [WAIT_BITS-1:0] head_wait;

  assign next_active = a_ctrl_delay[DELAY-2][3] & a_ctrl_delay[DELAY-2][2];
  assign next_start = next_active & out_valid & ~out_de;
  assign empty = rd_gray == wr_gray_rd;

  // head select, zero for an index past the last entry
  always_comb begin
    head_rgb = '0;
    head_first = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (rd_index == INDEX_BITS'(i)) begin
        head_rgb = fifo_rgb[i];
        head_first = fifo_first[i];
      end
    end
  end

  assign head_start = ~empty & head_first;
  assign head_more = ~empty & ~head_first;

  assign hold_off = ~wr_alive_rd | mode_b;
  assign flush = rd_state == RD_FLUSH;
  assign in_line = rd_state == RD_LINE;
  assign take_start = ~hold_off & ~flush & next_start & head_start;
  assign miss_start = ~hold_off & next_start & (flush | ~head_start);
  assign take_more = ~hold_off & in_line & next_active & head_more;
  assign miss_more = ~hold_off & in_line & next_active & ~head_more;
  assign stale = ~hold_off & ~flush & ~in_line & ~next_start & head_start & (head_wait == STALE_WAIT);
  assign drop = ~hold_off & (rd_state == RD_HUNT) & head_more;
  assign gone = ~wr_alive_rd & ~mode_b & ~flush;
  assign rd_pop = take_start | take_more | drop;

  // A stale first word flushes rather than hunts. Hunting drops one word per
  // cycle while link B writes one, so after a long wait the backlog would last
  // into the next line. A first word that turns up inside a line is kept for
  // its own line.
  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      rd_state <= RD_FLUSH;
    end else if (hold_off | stale) begin
      rd_state <= RD_FLUSH;
    end else if (flush) begin
      rd_state <= RD_HUNT;
    end else if (take_start) begin
      rd_state <= RD_LINE;
    end else if (miss_more & head_start) begin
      rd_state <= RD_WAIT;
    end else if (miss_start | miss_more) begin
      rd_state <= RD_HUNT;
    end else if (in_line & ~next_active) begin
      rd_state <= RD_WAIT;
    end
  end

  // While flushing we copy the write pointer, which leaves the FIFO empty.
  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      rd_bin <= FIRST_STATE;
      rd_gray <= to_gray(FIRST_STATE);
      rd_index <= '0;
    end else if (flush) begin
      rd_bin <= wr_bin_rd;
      rd_gray <= wr_gray_rd;
      rd_index <= entry_of(wr_bin_rd);
    end else if (rd_pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
      rd_index <= (rd_index == LAST_INDEX) ? '0 : rd_index + 1'b1;
    end
  end

  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      out_b_rgb <= '0;
      err <= 1'b0;
    end else begin
      out_b_rgb <= (take_start | take_more) ? head_rgb : '0;
      err <= miss_start | miss_more | stale | gone;
    end
  end

  // A first word is visible at most about DESKEW_DEPTH cycles before its line
  // starts here. One that waits longer belongs to a line we missed (link B was
  // late, or link A was not valid at its start), and keeping it would pair
  // every later line with the link B line before it, so after ENTRIES cycles
  // we flush.
  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      head_wait <= '0;
    end else if (~flush & ~in_line & head_start & ~stale & ~next_start) begin
      head_wait <= head_wait + 1'b1;
    end else begin
      head_wait <= '0;
    end
  end

  // pointer checks
  // Each pointer step crosses to the other clock, so it may change one bit only,
  // the wrap included. The read pointer jumps at a flush, which is excluded.
  logic wr_in_reset;
  logic rd_in_reset;
  logic flush_last;

  assign wr_in_reset = !rst_wr_n;
  assign rd_in_reset = !rst_rd_n;

  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      flush_last <= 1'b1;
    end else begin
      flush_last <= flush;
    end
  end

  write_pointer_one_bit: assert property (@(posedge clk_wr) disable iff (wr_in_reset)
    $countones(wr_gray ^ $past(wr_gray)) <= 1);

  read_pointer_one_bit: assert property (@(posedge clk_rd) disable iff (rd_in_reset)
    flush_last || $countones(rd_gray ^ $past(rd_gray)) <= 1);

endmodule
