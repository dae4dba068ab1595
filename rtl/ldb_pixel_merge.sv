// Packs the deskewed pixel stream into 96-bit words of four pixels and marks line start and end.
//
// Pixels shift in from the top of the word register, so after a full word the
// first pixel sits in bits 23:0. In mode_a each cycle brings the link A pixel
// and its link B partner, and a word is done after two cycles; in mode_b link A
// alone fills it in four. The slot count restarts whenever DE is low, so a line
// that is not a multiple of four pixels drops its last partial word.
module ldb_pixel_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mode_b,
  input  logic        scan_en,
  input  logic [23:0] in_rgb,
  input  logic        in_hs,
  input  logic        in_vs,
  input  logic        in_de,
  input  logic        in_valid,
  input  logic [23:0] in_b_rgb,
  output logic [95:0] word,
  output logic        word_valid,
  output logic        line_end,
  output logic        line_start,
  output logic        vs
);

  logic       active;
  logic       active_last;
  logic       hs_low_last;
  logic [1:0] slot;
  logic       word_done;

  assign active = in_valid & in_de;
  assign word_done = active & (mode_b ? (slot == 2'd3) : slot[0]);

  // word assembly
  // The word shifts only with an active pixel, through twelve gates of eight
  // bits. A finished word holds active pixels alone, because the slot count
  // restarts whenever DE is low.
  logic [95:0] word_next;
  logic [11:0] word_clk;

  assign word_next = mode_b ? {in_rgb, word[95:24]} : {in_b_rgb, in_rgb, word[95:48]};

  for (genvar group = 0; group < 12; group++) begin : g_group
    ldb_bank_gate u_gate (
      .clk       (clk),
      .enable    (active),
      .scan_en   (scan_en),
      .gated_clk (word_clk[group])
    );
  end

  for (genvar b = 0; b < 96; b++) begin : g_bit
    always_ff @(posedge word_clk[b / 8]) begin
      word[b] <= word_next[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      word_valid <= 1'b0;
    end else begin
      slot <= (active & ~word_done) ? slot + 2'd1 : 2'd0;
      word_valid <= word_done;
    end
  end

  // line marks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_last <= 1'b0;
      hs_low_last <= 1'b0;
      line_end <= 1'b0;
      line_start <= 1'b0;
      vs <= 1'b0;
    end else begin
      active_last <= active;
      hs_low_last <= in_valid & ~in_hs;
      line_end <= active_last & ~active;
      line_start <= in_valid & in_hs & hs_low_last;
      vs <= in_vs;
    end
  end

endmodule
