// DSI packetizer and PPI output stage.
// Each line event becomes one HS burst. A sequencer walks the packets of the
// burst in chunks of up to four bytes, and the next stage adds the ECC and the
// CRC-16 and writes the chunks into a 32-byte ring. The output stage takes
// three or four bytes a cycle from the ring, which runs a few chunks ahead so
// that short chunks at packet ends never leave a cycle empty inside a burst.
module ldb_dsi_packetizer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mode_b,
  input  logic              line_event,
  input  logic              line_vs,
  input  logic              line_avail,
  output logic              rd_en,
  output logic [8:0]        rd_index,
  output logic              rd_done,
  input  logic [95:0]       rd_data,
  input  logic              rd_valid,
  input  logic [63:0][15:0] shadow,
  input  logic [7:0][15:0]  burst,
  output logic              burst_load,
  output logic [31:0]       ppi_data,
  output logic [3:0]        ppi_req,
  output logic [3:0]        ppi_lane_en,
  output logic              ppi_clk_req,
  input  logic              ppi_ready,
  output logic              err
);

  // data types
  localparam logic [5:0] DT_VSS = 6'h01;
  localparam logic [5:0] DT_VSE = 6'h11;
  localparam logic [5:0] DT_HSS = 6'h21;
  localparam logic [5:0] DT_HSE = 6'h31;

  localparam int CMD_ENTRIES = 28;
  localparam logic [4:0] CMD_MAX = 5'd28;

  // A burst starts once 12 bytes are queued. The worst shortfall ahead of
  // the last packet is a three-byte blanking tail plus its checksum, which
  // needs 9, and the rest is margin. A chunk is only built while the ring has
  // room for it behind the chunk already in flight.
  localparam logic [5:0] START_LEVEL = 6'd12;
  localparam logic [5:0] RING_LIMIT = 6'd28;

  localparam logic [1:0] WORD_SLOTS = 2'd3;
  localparam logic [1:0] LAST_SLOT = 2'd2;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_LOAD,
    STEP_PLAN,
    STEP_SYNC,
    STEP_HSA,
    STEP_HSE,
    STEP_CMD,
    STEP_HBP,
    STEP_LINE,
    STEP_DRAIN
  } step_t;

  typedef enum logic [1:0] {
    PART_HEADER,
    PART_BODY,
    PART_CRC
  } part_t;

  function automatic logic [5:0] dsi_ecc(logic [23:0] d);
    logic [5:0] p;
    p[0] = d[0] ^ d[1] ^ d[2] ^ d[4] ^ d[5] ^ d[7] ^ d[10] ^ d[11] ^ d[13] ^ d[16] ^ d[20] ^ d[21] ^ d[22] ^ d[23];
    p[1] = d[0] ^ d[1] ^ d[3] ^ d[4] ^ d[6] ^ d[8] ^ d[10] ^ d[12] ^ d[14] ^ d[17] ^ d[20] ^ d[21] ^ d[22] ^ d[23];
    p[2] = d[0] ^ d[2] ^ d[3] ^ d[5] ^ d[6] ^ d[9] ^ d[11] ^ d[12] ^ d[15] ^ d[18] ^ d[20] ^ d[21] ^ d[22];
    p[3] = d[1] ^ d[2] ^ d[3] ^ d[7] ^ d[8] ^ d[9] ^ d[13] ^ d[14] ^ d[15] ^ d[19] ^ d[20] ^ d[21] ^ d[23];
    p[4] = d[4] ^ d[5] ^ d[6] ^ d[7] ^ d[8] ^ d[9] ^ d[16] ^ d[17] ^ d[18] ^ d[19] ^ d[20] ^ d[22] ^ d[23];
    p[5] = d[10] ^ d[11] ^ d[12] ^ d[13] ^ d[14] ^ d[15] ^ d[16] ^ d[17] ^ d[18] ^ d[19] ^ d[21] ^ d[22] ^ d[23];
    return p;
  endfunction

  // CRC-16 with polynomial 0x1021 in its bit-reversed form, least significant
  // bit first
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] value);
    logic [15:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      next = (next[0] ^ value[i]) ? ((next >> 1) ^ 16'h8408) : (next >> 1);
    end
    return next;
  endfunction

  // register fields
  logic        video_enable;
  logic        sync_pulses;
  logic        cmd_enable;
  logic [1:0]  virtual_channel;
  logic [5:0]  pixel_dt;
  logic [5:0]  blank_dt;
  logic [4:0]  cmd_count;
  logic [8:0]  line_words;
  logic [15:0] line_bytes;
  logic [23:0] cmd_table [32];

  // The burst copy holds registers 0 to 7 as they stood when the burst's line
  // event was taken, so a commit point during the burst leaves it alone. Only
  // a frame start burst reads the command table, straight from the shadow.
  assign video_enable = burst[0][0];
  assign sync_pulses = burst[0][1];
  assign cmd_enable = burst[0][2];
  assign virtual_channel = burst[0][7:6];
  assign pixel_dt = burst[5][5:0];
  assign blank_dt = burst[7][5:0];
  assign cmd_count = (burst[6] > 16'(CMD_MAX)) ? CMD_MAX : burst[6][4:0];
  assign line_words = mode_b ? burst[2][10:2] : burst[1][10:2];
  assign line_bytes = 16'({line_words, 3'b000}) + 16'({line_words, 2'b00});

  // Entries past the table read as zero, so every value of cmd_index is
  // defined.
  for (genvar entry = 0; entry < 32; entry++) begin : g_cmd
    if (entry < CMD_ENTRIES) begin : g_entry
      assign cmd_table[entry] = {shadow[9 + 2 * entry][7:0], shadow[8 + 2 * entry]};
    end else begin : g_none
      assign cmd_table[entry] = 24'h000000;
    end
  end

  // line events
  logic  step_idle;
  logic  take;
  logic  take_vs;
  logic  frame_start_now;
  logic  pending;
  logic  pending_vs;
  logic  prev_vs;
  logic  started;
  logic  frame_start;
  logic  vse_line;
  logic  line_real;
  step_t step;
  logic  out_done;

  assign step_idle = (step == STEP_IDLE);
  assign take = step_idle & (pending | line_event);
  assign take_vs = pending ? pending_vs : line_vs;
  assign frame_start_now = take_vs & ~prev_vs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_vs <= 1'b0;
      err <= 1'b0;
    end else begin
      err <= line_event & ~step_idle & pending;
      if (step_idle & pending) begin
        pending <= line_event;
        pending_vs <= line_vs;
      end else if (line_event & ~step_idle & ~pending) begin
        pending <= 1'b1;
        pending_vs <= line_vs;
      end
    end
  end

  // A waiting event takes the burst copy at once, before a frame start that
  // arrives in the same cycle reaches the shadow. An arriving event takes it a
  // cycle later, after the shadow load of its own frame start.
  logic burst_late;

  assign burst_load = (take & pending) | burst_late;

  // Before the first frame start after reset, events only track VS. prev_vs
  // starts high so that a reset in mid sync does not make a frame start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_vs <= 1'b1;
      started <= 1'b0;
      frame_start <= 1'b0;
      vse_line <= 1'b0;
      burst_late <= 1'b0;
    end else begin
      burst_late <= take & ~pending;
      if (take) begin
        prev_vs <= take_vs;
        started <= started | frame_start_now;
        frame_start <= frame_start_now;
        vse_line <= ~take_vs & prev_vs;
      end
    end
  end

  // burst plan
  logic       any_cmd;
  logic       send_line;
  step_t      after_sync;
  step_t      after_hse;
  step_t      after_cmd;
  step_t      after_hbp;
  logic [5:0] sync_dt;

  assign any_cmd = frame_start & cmd_enable & (cmd_count != 5'd0);
  assign send_line = line_real | mode_b;
  assign after_hbp = send_line ? STEP_LINE : STEP_DRAIN;
  assign after_cmd = mode_b ? STEP_HBP : after_hbp;
  assign after_hse = any_cmd ? STEP_CMD : after_cmd;
  assign after_sync = sync_pulses ? STEP_HSA : after_hse;

  always_comb begin
    if (frame_start) begin
      sync_dt = DT_VSS;
    end else if (vse_line & sync_pulses) begin
      sync_dt = DT_VSE;
    end else begin
      sync_dt = DT_HSS;
    end
  end

  // line prefetch
  logic [8:0]  issue_left;
  logic [8:0]  receive_left;
  logic [1:0]  slots_used;
  logic [1:0]  words_ready;
  logic [1:0]  word_write;
  logic [1:0]  word_read;
  logic [95:0] words [WORD_SLOTS];
  logic        issue;
  logic        word_pop;

  assign issue = (issue_left != 9'd0) & (slots_used != WORD_SLOTS);

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      words[word_write] <= rd_data;
    end
  end

  // rd_index is preset to all ones, so the first request reads word 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_left <= 9'd0;
      receive_left <= 9'd0;
      slots_used <= 2'd0;
      words_ready <= 2'd0;
      word_write <= 2'd0;
      word_read <= 2'd0;
      rd_en <= 1'b0;
      rd_index <= 9'd0;
      rd_done <= 1'b0;
    end else begin
      rd_en <= issue;
      rd_done <= 1'b0;
      slots_used <= slots_used + 2'(issue) - 2'(word_pop);
      words_ready <= words_ready + 2'(rd_valid) - 2'(word_pop);
      if (step == STEP_PLAN) begin
        issue_left <= (line_avail & video_enable) ? line_words : 9'd0;
        receive_left <= (line_avail & video_enable) ? line_words : 9'd0;
        rd_index <= 9'h1FF;
        rd_done <= line_avail & (~video_enable | (line_words == 9'd0));
      end else begin
        if (issue) begin
          issue_left <= issue_left - 9'd1;
          rd_index <= rd_index + 9'd1;
        end
        if (rd_valid) begin
          receive_left <= receive_left - 9'd1;
          rd_done <= (receive_left == 9'd1);
          word_write <= (word_write == LAST_SLOT) ? 2'd0 : word_write + 2'd1;
        end
      end
      if (word_pop) begin
        word_read <= (word_read == LAST_SLOT) ? 2'd0 : word_read + 2'd1;
      end
    end
  end

  // pixel bytes in send order, R G B per pixel
  logic [95:0]      word;
  logic [11:0][7:0] word_bytes;

  always_comb begin
    case (word_read)
      2'd0: word = words[0];
      2'd1: word = words[1];
      default: word = words[2];
    endcase
  end

  for (genvar k = 0; k < 12; k++) begin : g_send_order
    assign word_bytes[k] = word[24 * (k / 3) + 16 - 8 * (k % 3) +: 8];
  end

  // chunk sequencer
  part_t       part;
  logic [15:0] remaining;
  logic [4:0]  cmd_index;
  logic [1:0]  slice;
  logic        long_step;
  logic [15:0] long_length;
  logic [5:0]  long_dt;
  step_t       long_after;
  logic        pixel_body;
  logic        space;
  logic        go;
  logic [2:0]  body_count;
  logic        body_end;
  logic        cmd_end;

  logic        chunk_valid;
  logic [31:0] chunk_data;
  logic [2:0]  chunk_count;
  logic        chunk_header;
  logic        chunk_body;
  logic        chunk_crc;
  logic        chunk_last;

  logic [31:0] next_data;
  logic [2:0]  next_count;
  logic        next_header;
  logic        next_body;
  logic        next_crc;
  logic        next_last;

  logic [5:0]  wp;
  logic [5:0]  rp;
  logic [5:0]  fill;
  logic [5:0]  queued;

  assign fill = wp - rp;
  assign queued = fill + (chunk_valid ? 6'(chunk_count) : 6'd0);
  assign space = (queued <= RING_LIMIT);

  assign long_step = (step == STEP_HSA) | (step == STEP_HBP) | (step == STEP_LINE);
  assign pixel_body = (step == STEP_LINE) & (part == PART_BODY) & line_real;
  assign go = space & (step >= STEP_SYNC) & (step < STEP_DRAIN) & (~pixel_body | (words_ready != 2'd0));
  assign word_pop = go & pixel_body & (slice == 2'd2);
  assign body_count = (remaining > 16'd4) ? 3'd4 : remaining[2:0];
  assign body_end = (remaining <= 16'd4);
  assign cmd_end = (cmd_index == cmd_count - 5'd1);

  always_comb begin
    case (step)
      STEP_HSA: begin
        long_length = burst[4];
        long_dt = blank_dt;
        long_after = STEP_HSE;
      end
      STEP_HBP: begin
        long_length = burst[3];
        long_dt = blank_dt;
        long_after = after_hbp;
      end
      default: begin
        long_length = line_bytes;
        long_dt = line_real ? pixel_dt : blank_dt;
        long_after = STEP_DRAIN;
      end
    endcase
  end

  always_comb begin
    next_data = 32'h0000_0000;
    next_count = 3'd4;
    next_header = 1'b0;
    next_body = 1'b0;
    next_crc = 1'b0;
    next_last = 1'b0;
    case (step)
      STEP_SYNC: begin
        next_data = {24'h000000, virtual_channel, sync_dt};
        next_header = 1'b1;
        next_last = (after_sync == STEP_DRAIN);
      end
      STEP_HSE: begin
        next_data = {24'h000000, virtual_channel, DT_HSE};
        next_header = 1'b1;
        next_last = (after_hse == STEP_DRAIN);
      end
      STEP_CMD: begin
        next_data = {8'h00, cmd_table[cmd_index]};
        next_header = 1'b1;
        next_last = cmd_end & (after_cmd == STEP_DRAIN);
      end
      default: begin
        case (part)
          PART_HEADER: begin
            next_data = {8'h00, long_length, virtual_channel, long_dt};
            next_header = 1'b1;
          end
          PART_BODY: begin
            next_count = body_count;
            next_body = 1'b1;
            if (pixel_body) begin
              case (slice)
                2'd0: next_data = word_bytes[3:0];
                2'd1: next_data = word_bytes[7:4];
                default: next_data = word_bytes[11:8];
              endcase
            end
          end
          default: begin
            next_count = 3'd2;
            next_crc = 1'b1;
            next_last = (long_after == STEP_DRAIN);
          end
        endcase
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (go) begin
      chunk_data <= next_data;
      chunk_count <= next_count;
      chunk_header <= next_header;
      chunk_body <= next_body;
      chunk_crc <= next_crc;
      chunk_last <= next_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      step <= STEP_IDLE;
      part <= PART_HEADER;
      remaining <= 16'd0;
      cmd_index <= 5'd0;
      slice <= 2'd0;
      line_real <= 1'b0;
    end else begin
      chunk_valid <= go;
      case (step)
        STEP_IDLE: begin
          if (take & (started | frame_start_now)) begin
            step <= STEP_LOAD;
          end
        end
        STEP_LOAD: begin
          step <= STEP_PLAN;
        end
        STEP_PLAN: begin
          line_real <= line_avail & video_enable;
          step <= video_enable ? STEP_SYNC : STEP_IDLE;
        end
        STEP_DRAIN: begin
          if (out_done) begin
            step <= STEP_IDLE;
          end
        end
        default: begin
          if (go) begin
            if (step == STEP_SYNC) begin
              step <= after_sync;
            end
            if (step == STEP_HSE) begin
              step <= after_hse;
            end
            if (step == STEP_CMD) begin
              cmd_index <= cmd_end ? 5'd0 : cmd_index + 5'd1;
              if (cmd_end) begin
                step <= after_cmd;
              end
            end
            if (long_step & (part == PART_HEADER)) begin
              remaining <= long_length;
              slice <= 2'd0;
              part <= (long_length == 16'd0) ? PART_CRC : PART_BODY;
            end
            if (long_step & (part == PART_BODY)) begin
              remaining <= remaining - 16'(body_count);
              slice <= (slice == 2'd2) ? 2'd0 : slice + 2'd1;
              if (body_end) begin
                part <= PART_CRC;
              end
            end
            if (long_step & (part == PART_CRC)) begin
              part <= PART_HEADER;
              step <= long_after;
            end
          end
        end
      endcase
    end
  end

  // ECC and checksum
  logic [15:0] crc;
  logic [15:0] crc_one;
  logic [15:0] crc_two;
  logic [15:0] crc_three;
  logic [15:0] crc_four;
  logic [15:0] crc_next;
  logic [31:0] write_data;
  logic [3:0]  bank_write;
  logic [2:0]  bank_entry [4];
  logic [7:0]  bank_byte [4];
  logic [7:0]  bank_read [4];
  logic [7:0]  ring [4][8];
  logic        tail;

  assign crc_one = crc16_byte(crc, chunk_data[7:0]);
  assign crc_two = crc16_byte(crc_one, chunk_data[15:8]);
  assign crc_three = crc16_byte(crc_two, chunk_data[23:16]);
  assign crc_four = crc16_byte(crc_three, chunk_data[31:24]);

  always_comb begin
    case (chunk_count)
      3'd1: crc_next = crc_one;
      3'd2: crc_next = crc_two;
      3'd3: crc_next = crc_three;
      default: crc_next = crc_four;
    endcase
  end

  always_comb begin
    write_data = chunk_data;
    if (chunk_header) begin
      write_data[31:24] = {2'b00, dsi_ecc(chunk_data[23:0])};
    end
    if (chunk_crc) begin
      write_data[15:0] = crc;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_valid & chunk_header) begin
      crc <= 16'hFFFF;
    end else if (chunk_valid & chunk_body) begin
      crc <= crc_next;
    end
  end

  // Byte ring in four banks of eight, byte slot s in bank s mod 4. Any four
  // consecutive slots then lie in different banks, so each bank writes and
  // reads at most one byte a cycle and the lanes only need a rotation.
  always_comb begin
    logic [1:0] lag;
    logic [1:0] lead;
    logic [2:0] read_entry;
    for (int bank = 0; bank < 4; bank++) begin
      lag = 2'(bank) - wp[1:0];
      bank_write[bank] = chunk_valid & (3'(lag) < chunk_count);
      bank_entry[bank] = 3'((wp[4:0] + 5'(lag)) >> 2);
      bank_byte[bank] = write_data[8 * lag +: 8];
      lead = 2'(bank) - rp[1:0];
      read_entry = 3'((rp[4:0] + 5'(lead)) >> 2);
      bank_read[bank] = ring[bank][read_entry];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_write[bank]) begin
        ring[bank][bank_entry[bank]] <= bank_byte[bank];
      end
    end
  end

  // PPI output stage
  logic [2:0]  lanes;
  logic [2:0]  ready_count;
  logic        present;
  logic        advance;
  logic        load;
  logic        burst_end;
  logic [3:0]  load_req;
  logic [31:0] load_data;

  assign lanes = mode_b ? 3'd3 : 3'd4;
  assign present = |ppi_req;

  always_comb begin
    if (fill >= 6'(lanes)) begin
      ready_count = lanes;
    end else if (tail) begin
      ready_count = fill[2:0];
    end else begin
      ready_count = 3'd0;
    end
  end

  assign load = present ? (ready_count != 3'd0) : ((ready_count != 3'd0) & (tail | (fill >= START_LEVEL)));
  assign burst_end = present & tail & (fill == 6'd0);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      load_req[lane] = load & (3'(lane) < ready_count);
      load_data[8 * lane +: 8] = load_req[lane] ? bank_read[2'(rp[1:0] + 2'(lane))] : 8'h00;
    end
  end

  // ppi_ready arrives late in the cycle, so it only selects between values
  // that are already settled.
  assign advance = ~present | ppi_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ppi_data <= 32'h0000_0000;
      ppi_req <= 4'b0000;
      rp <= 6'd0;
      out_done <= 1'b0;
    end else begin
      out_done <= advance & burst_end;
      if (advance) begin
        ppi_data <= load_data;
        ppi_req <= load_req;
        rp <= rp + (load ? 6'(ready_count) : 6'd0);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wp <= 6'd0;
      tail <= 1'b0;
    end else begin
      if (chunk_valid) begin
        wp <= wp + 6'(chunk_count);
      end
      if (chunk_valid & chunk_last) begin
        tail <= 1'b1;
      end else if (advance & burst_end) begin
        tail <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ppi_lane_en <= 4'b0000;
      ppi_clk_req <= 1'b0;
    end else begin
      ppi_lane_en <= !started ? 4'b0000 : mode_b ? 4'b0111 : 4'b1111;
      ppi_clk_req <= video_enable;
    end
  end

endmodule
