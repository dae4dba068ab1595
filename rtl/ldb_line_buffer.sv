// Three-line ring in nine SRAMs, written on clk_la and read on clk_core.
//
// Bank k holds one line of up to 480 words in three SRAMs side by side. Writer
// and reader each keep a 3-bit Johnson line counter (bank = state index mod 3)
// and see the other's through synchronizers, so every step crosses as one bit.
// Line starts cross as a toggle with the VS level held beside it. At each frame
// start the reader takes the writer's count and is armed, and a line is
// available while the reader is armed and the two counters differ. The frame
// start is also sent out, a cycle ahead of its line event.
module ldb_line_buffer (
  input  logic        clk_wr,
  input  logic        rst_wr_n,
  input  logic [95:0] wr_word,
  input  logic        wr_valid,
  input  logic        wr_line_end,
  input  logic        wr_line_start,
  input  logic        wr_vs,
  input  logic        clk_rd,
  input  logic        rst_rd_n,
  input  logic        test_mode,
  output logic        line_event,
  output logic        line_vs,
  output logic        frame_start,
  output logic        line_avail,
  input  logic        rd_en,
  input  logic [8:0]  rd_index,
  input  logic        rd_done,
  output logic [95:0] rd_data,
  output logic        rd_valid,
  output logic        err
);

  localparam logic [8:0] LINE_WORDS = 9'd480;

  function automatic logic [2:0] johnson_step(logic [2:0] count);
    return {count[1:0], ~count[2]};
  endfunction

  // 000 and 111 are bank 0, 001 and 110 bank 1, 011 and 100 bank 2
  function automatic logic [2:0] bank_of(logic [2:0] count);
    logic [1:0] folded;
    folded = count[1:0] ^ {2{count[2]}};
    return {folded[1], folded[0] & ~folded[1], ~folded[0]};
  endfunction

  // line counters and handshake flags
  logic [2:0] wr_line;
  logic [2:0] rd_line;
  logic       wr_alive;
  logic       rd_armed;
  logic       wr_toggle;
  logic       wr_start_vs;

  // write side
  logic [8:0] wr_addr;
  logic [2:0] rd_line_wr;
  logic       rd_armed_wr;
  logic       wr_room;
  logic       wr_store;
  logic [2:0] wr_line_next;
  logic       wr_blocked;
  logic [2:0] wr_bank;

  for (genvar i = 0; i < 3; i++) begin : g_sync_rd_line
    ldb_sync u_sync (
      .clk   (clk_wr),
      .rst_n (rst_wr_n),
      .d     (rd_line[i]),
      .q     (rd_line_wr[i])
    );
  end

  ldb_sync u_sync_rd_armed (
    .clk   (clk_wr),
    .rst_n (rst_wr_n),
    .d     (rd_armed),
    .q     (rd_armed_wr)
  );

  // A Johnson state three steps on is its complement. We only guard an armed
  // reader, because a disarmed one reads nothing until it reloads at a frame
  // start.
  assign wr_room = wr_addr != LINE_WORDS;
  assign wr_store = wr_valid & wr_room;
  assign wr_line_next = johnson_step(wr_line);
  assign wr_blocked = rd_armed_wr & (wr_line_next == ~rd_line_wr);
  assign wr_bank = bank_of(wr_line);

  always_ff @(posedge clk_wr or negedge rst_wr_n) begin
    if (!rst_wr_n) begin
      wr_alive <= 1'b0;
      wr_line <= 3'b000;
      wr_addr <= '0;
      wr_toggle <= 1'b0;
      wr_start_vs <= 1'b0;
      err <= 1'b0;
    end else begin
      wr_alive <= 1'b1;
      if (wr_line_end) begin
        wr_addr <= '0;
      end else if (wr_store) begin
        wr_addr <= wr_addr + 9'd1;
      end
      if (wr_line_end & ~wr_blocked) begin
        wr_line <= wr_line_next;
      end
      if (wr_line_start) begin
        wr_toggle <= ~wr_toggle;
        wr_start_vs <= wr_vs;
      end
      err <= (wr_valid & ~wr_room) | (wr_line_end & wr_blocked);
    end
  end

  // read side
  logic [2:0] wr_line_rd;
  logic [2:0] wr_line_rd_last;
  logic       wr_alive_rd;
  logic       wr_alive_rd_last;
  logic       toggle_rd;
  logic       toggle_seen;
  logic       start_seen;
  logic       event_pending;
  logic       pending_vs;
  logic       last_vs;
  logic       event_take;

  for (genvar i = 0; i < 3; i++) begin : g_sync_wr_line
    ldb_sync u_sync (
      .clk   (clk_rd),
      .rst_n (rst_rd_n),
      .d     (wr_line[i]),
      .q     (wr_line_rd[i])
    );
  end

  ldb_sync u_sync_wr_alive (
    .clk   (clk_rd),
    .rst_n (rst_rd_n),
    .d     (wr_alive),
    .q     (wr_alive_rd)
  );

  ldb_sync u_sync_toggle (
    .clk   (clk_rd),
    .rst_n (rst_rd_n),
    .d     (wr_toggle),
    .q     (toggle_rd)
  );

  // A reset of the write side flips the toggle back to 0 and may reach us a
  // cycle before its alive flag does, so each event waits one cycle and is
  // dropped if the writer has gone by then. The first cycle of alive is also
  // skipped, because the synchronizers have only just filled after our own
  // reset.
  assign start_seen = toggle_rd ^ toggle_seen;
  assign event_take = event_pending & wr_alive_rd;
  assign frame_start = event_take & pending_vs & ~last_vs;

  // A frame start that arrives while a line is read waits for that line's end,
  // so the reader never changes bank inside a line.
  logic reading;
  logic reload_pending;
  logic read_busy;
  logic reload;

  assign read_busy = (reading & ~rd_done) | rd_en;
  assign reload = (frame_start | reload_pending) & wr_alive_rd & ~read_busy;

  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      reading <= 1'b0;
      reload_pending <= 1'b0;
    end else begin
      if (rd_en) begin
        reading <= 1'b1;
      end else if (rd_done) begin
        reading <= 1'b0;
      end
      if (!wr_alive_rd || reload) begin
        reload_pending <= 1'b0;
      end else if (frame_start) begin
        reload_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      toggle_seen <= 1'b0;
      wr_alive_rd_last <= 1'b0;
      wr_line_rd_last <= 3'b000;
      event_pending <= 1'b0;
      pending_vs <= 1'b0;
      last_vs <= 1'b1;
      line_event <= 1'b0;
      line_vs <= 1'b0;
      rd_armed <= 1'b0;
      rd_line <= 3'b000;
    end else begin
      toggle_seen <= toggle_rd;
      wr_alive_rd_last <= wr_alive_rd;
      wr_line_rd_last <= wr_line_rd;
      event_pending <= start_seen & wr_alive_rd & wr_alive_rd_last;
      if (start_seen) begin
        pending_vs <= wr_start_vs;
      end
      line_event <= event_take;
      if (event_take) begin
        line_vs <= pending_vs;
        last_vs <= pending_vs;
      end
      if (!wr_alive_rd) begin
        rd_armed <= 1'b0;
      end else if (reload) begin
        rd_armed <= 1'b1;
      end
      if (reload) begin
        rd_line <= wr_line_rd;
      end else if (rd_done) begin
        rd_line <= johnson_step(rd_line);
      end
    end
  end

  // The write counter may show a mixed value for one cycle when the write side
  // is reset, so a line only counts as available once it has held for two.
  assign line_avail = rd_armed & wr_alive_rd & (rd_line != wr_line_rd) & (rd_line != wr_line_rd_last);

  // read pipeline
  logic [2:0] rd_bank;
  logic [2:0] rd_bank_issued;
  logic       rd_issued;

  assign rd_bank = bank_of(rd_line);

  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      rd_issued <= 1'b0;
      rd_valid <= 1'b0;
      rd_bank_issued <= 3'b000;
    end else begin
      rd_issued <= rd_en;
      rd_valid <= rd_issued;
      rd_bank_issued <= rd_bank;
    end
  end

  // SRAM array
  logic [2:0]       wr_en_bank;
  logic [2:0]       rd_en_bank;
  logic [2:0][95:0] bank_dout;

  assign wr_en_bank = {3{wr_store}} & wr_bank;
  assign rd_en_bank = {3{rd_en}} & rd_bank;

  ldb_sram_2p512x32 u_sram_0_0 (
    .a_clk     (clk_wr),
    .a_rst_n   (rst_wr_n),
    .a_en      (wr_en_bank[0]),
    .a_addr    (wr_addr),
    .a_din     (wr_word[31:0]),
    .b_clk     (clk_rd),
    .b_rst_n   (rst_rd_n),
    .b_en      (rd_en_bank[0]),
    .b_addr    (rd_index),
    .b_select  (rd_bank_issued[0]),
    .b_dout    (bank_dout[0][31:0]),
    .test_mode (test_mode)
  );

  ldb_sram_2p512x32 u_sram_0_1 (
    .a_clk     (clk_wr),
    .a_rst_n   (rst_wr_n),
    .a_en      (wr_en_bank[0]),
    .a_addr    (wr_addr),
    .a_din     (wr_word[63:32]),
    .b_clk     (clk_rd),
    .b_rst_n   (rst_rd_n),
    .b_en      (rd_en_bank[0]),
    .b_addr    (rd_index),
    .b_select  (rd_bank_issued[0]),
    .b_dout    (bank_dout[0][63:32]),
    .test_mode (test_mode)
  );

  ldb_sram_2p512x32 u_sram_0_2 (
    .a_clk     (clk_wr),
    .a_rst_n   (rst_wr_n),
    .a_en      (wr_en_bank[0]),
    .a_addr    (wr_addr),
    .a_din     (wr_word[95:64]),
    .b_clk     (clk_rd),
    .b_rst_n   (rst_rd_n),
    .b_en      (rd_en_bank[0]),
    .b_addr    (rd_index),
    .b_select  (rd_bank_issued[0]),
    .b_dout    (bank_dout[0][95:64]),
    .test_mode (test_mode)
  );

  ldb_sram_2p512x32 u_sram_1_0 (
    .a_clk     (clk_wr),
    .a_rst_n   (rst_wr_n),
    .a_en      (wr_en_bank[1]),
    .a_addr    (wr_addr),
    .a_din     (wr_word[31:0]),
    .b_clk     (clk_rd),
    .b_rst_n   (rst_rd_n),
    .b_en      (rd_en_bank[1]),
    .b_addr    (rd_index),
    .b_select  (rd_bank_issued[1]),
    .b_dout    (bank_dout[1][31:0]),
    .test_mode (test_mode)
  );

  ldb_sram_2p512x32 u_sram_1_1 (
    .a_clk     (clk_wr),
    .a_rst_n   (rst_wr_n),
    .a_en      (wr_en_bank[1]),
    .a_addr    (wr_addr),
    .a_din     (wr_word[63:32]),
    .b_clk     (clk_rd),
    .b_rst_n   (rst_rd_n),
    .b_en      (rd_en_bank[1]),
    .b_addr    (rd_index),
    .b_select  (rd_bank_issued[1]),
    .b_dout    (bank_dout[1][63:32]),
    .test_mode (test_mode)
  );

  ldb_sram_2p512x32 u_sram_1_2 (
    .a_clk     (clk_wr),
    .a_rst_n   (rst_wr_n),
    .a_en      (wr_en_bank[1]),
    .a_addr    (wr_addr),
    .a_din     (wr_word[95:64]),
    .b_clk     (clk_rd),
    .b_rst_n   (rst_rd_n),
    .b_en      (rd_en_bank[1]),
    .b_addr    (rd_index),
    .b_select  (rd_bank_issued[1]),
    .b_dout    (bank_dout[1][95:64]),
    .test_mode (test_mode)
  );

  ldb_sram_2p512x32 u_sram_2_0 (
    .a_clk     (clk_wr),
    .a_rst_n   (rst_wr_n),
    .a_en      (wr_en_bank[2]),
    .a_addr    (wr_addr),
    .a_din     (wr_word[31:0]),
    .b_clk     (clk_rd),
    .b_rst_n   (rst_rd_n),
    .b_en      (rd_en_bank[2]),
    .b_addr    (rd_index),
    .b_select  (rd_bank_issued[2]),
    .b_dout    (bank_dout[2][31:0]),
    .test_mode (test_mode)
  );

  ldb_sram_2p512x32 u_sram_2_1 (
    .a_clk     (clk_wr),
    .a_rst_n   (rst_wr_n),
    .a_en      (wr_en_bank[2]),
    .a_addr    (wr_addr),
    .a_din     (wr_word[63:32]),
    .b_clk     (clk_rd),
    .b_rst_n   (rst_rd_n),
    .b_en      (rd_en_bank[2]),
    .b_addr    (rd_index),
    .b_select  (rd_bank_issued[2]),
    .b_dout    (bank_dout[2][63:32]),
    .test_mode (test_mode)
  );

  ldb_sram_2p512x32 u_sram_2_2 (
    .a_clk     (clk_wr),
    .a_rst_n   (rst_wr_n),
    .a_en      (wr_en_bank[2]),
    .a_addr    (wr_addr),
    .a_din     (wr_word[95:64]),
    .b_clk     (clk_rd),
    .b_rst_n   (rst_rd_n),
    .b_en      (rd_en_bank[2]),
    .b_addr    (rd_index),
    .b_select  (rd_bank_issued[2]),
    .b_dout    (bank_dout[2][95:64]),
    .test_mode (test_mode)
  );

  // Each SRAM gates its read data with its own registered copy of
  // rd_bank_issued, so only the selected bank is nonzero here.
  assign rd_data = bank_dout[0] | bank_dout[1] | bank_dout[2];

endmodule
