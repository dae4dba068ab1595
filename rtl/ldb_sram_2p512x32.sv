// Line buffer SRAM: port A writes, port B reads, with the macro's flops and a bank select.
module ldb_sram_2p512x32 (
  input  logic        a_clk,
  input  logic        a_rst_n,
  input  logic        a_en,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic        b_clk,
  input  logic        b_rst_n,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  input  logic        b_select,
  output logic [31:0] b_dout,
  input  logic        test_mode
);

  // Every macro input is launched on the falling edge, because the macro needs
  // up to 1.05 ns of hold at the slow corner and half a cycle covers it.
  logic        a_en_q;
  logic [8:0]  a_addr_q;
  logic [31:0] a_din_q;
  logic        b_en_q;
  logic [8:0]  b_addr_q;

  always_ff @(negedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_en_q <= 1'b0;
    end else begin
      a_en_q <= a_en;
    end
  end

  always_ff @(negedge a_clk) begin
    a_addr_q <= a_addr;
    a_din_q <= a_din;
  end

  always_ff @(negedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_en_q <= 1'b0;
    end else begin
      b_en_q <= b_en;
    end
  end

  always_ff @(negedge b_clk) begin
    b_addr_q <= b_addr;
  end

  // memory off in scan shift
  logic a_men;
  logic b_men;

  assign a_men = a_en_q & ~test_mode;
  assign b_men = b_en_q & ~test_mode;

  logic [31:0] b_dout_mem;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_mem (
    .A_CLK       (a_clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr_q),
    .A_DIN       (a_din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr_q),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout_mem),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // The read access is 6.62 ns at the slow corner, so B_DOUT goes into these
  // flops with nothing but wire in between.
  logic [31:0] b_dout_q;

  always_ff @(posedge b_clk) begin
    b_dout_q <= b_dout_mem;
  end

  // Each macro keeps its own copy of the bank select beside its read flops,
  // so the select drives the 32 gates of this macro alone. One select per bank
  // spanned the array and missed setup in route run 2 (rd_bank_data[2] to
  // u_packetizer.words[2][74], -0.11207 ns at mode_a slow_1p08V_125C).
  logic b_select_q;

  always_ff @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_select_q <= 1'b0;
    end else begin
      b_select_q <= b_select;
    end
  end

  assign b_dout = b_dout_q & {32{b_select_q}};

endmodule
