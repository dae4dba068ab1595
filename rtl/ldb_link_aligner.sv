// Finds the word boundary of one link from the clock lane and unpacks the pixel.
// Each lane keeps a 21-bit window of its newest picked bits, and a rotation selects the
// aligned word from it. After the clock pattern has shown at the same rotation on four
// consecutive words, every lane takes that rotation and the data pickers restart from
// the clock picker's phase. The first lock after reset also waits for the clock picker
// to report its sample settled near the eye centre. A slip steps the lane's rotation
// while its window drops the repeated bit or takes in the skipped one, so the pixel
// stream runs on without a gap.
module ldb_link_aligner (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [4:0][6:0] bits,
  input  logic [4:0]      slip_later,
  input  logic [4:0]      slip_earlier,
  input  logic [4:0]      lost_bit,
  input  logic            clock_wrap,
  input  logic            clock_settled,
  output logic            load,
  output logic [23:0]     pix_rgb,
  output logic            pix_hs,
  output logic            pix_vs,
  output logic            pix_de,
  output logic            pix_res,
  output logic            pix_valid,
  output logic            locked,
  output logic            err
);

  localparam logic [6:0] CLOCK_PATTERN = 7'b1100011;

  // slips in use
  // A data picker's slip flag in the cycle after a load belongs to the last word it
  // picked before the load, at the select that the load replaced, so neither the
  // loaded rotation nor the window takes it. The clock lane is never loaded.
  logic       reloaded;
  logic [4:0] slip_later_in;
  logic [4:0] slip_earlier_in;

  assign slip_later_in = slip_later & {1'b1, {4{!reloaded}}};
  assign slip_earlier_in = slip_earlier & {1'b1, {4{!reloaded}}};

  // windows
  // A later slip repeats the last bit, which we drop. An earlier slip skips a bit,
  // which the picker hands over as lost_bit. After a later slip the rotation is at
  // least 1, so window bit 0 is never read and takes any history bit.
  logic [4:0][13:0] history;
  logic [4:0][20:0] window;

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      if (slip_later_in[lane]) begin
        window[lane] = {bits[lane][6:1], history[lane], history[lane][0]};
      end else if (slip_earlier_in[lane]) begin
        window[lane] = {bits[lane], lost_bit[lane], history[lane][13:1]};
      end else begin
        window[lane] = {bits[lane], history[lane]};
      end
    end
  end

  // rotations
  logic [4:0][3:0] rotation;
  logic [4:0][3:0] rotation_now;
  logic [3:0][6:0] aligned;
  logic [4:0]      out_of_range;

  always_comb begin
    for (int lane = 0; lane < 5; lane++) begin
      rotation_now[lane] = rotation[lane] + 4'(slip_later_in[lane]) - 4'(slip_earlier_in[lane]);
      out_of_range[lane] = (slip_later_in[lane] && rotation[lane] == 4'd14) || (slip_earlier_in[lane] && rotation[lane] == 4'd0);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      aligned[lane] = 7'(window[lane] >> rotation_now[lane]);
    end
  end

  // clock pattern at every rotation
  logic [14:0] clock_hit;

  always_comb begin
    for (int r = 0; r < 15; r++) begin
      clock_hit[r] = window[4][r +: 7] == CLOCK_PATTERN;
    end
  end

  // pattern search on the clock lane
  logic [6:0] match;
  logic [2:0] candidate;
  logic [2:0] expected;
  logic [2:0] lowest_match;
  logic [1:0] streak;
  logic       expected_match;

  // search start
  // The search waits 512 words after reset, so that the clock picker has left any edge
  // and reached its eye. Up to word 600 a lock also needs the clock picker settled, so
  // that the data pickers never take a sample that a coarse move has left half a sample
  // off. A clock lane without jitter whose eye centre lies on a sample boundary never
  // settles, and locks once word 600 is reached.
  logic [9:0] startup;
  logic       patient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= '0;
    end else if (startup != 10'd600) begin
      startup <= startup + 10'd1;
    end
  end

  assign patient = startup != 10'd600;

  assign match = startup[9] ? clock_hit[13:7] : 7'd0;

  always_comb begin
    lowest_match = '0;
    for (int i = 6; i >= 0; i--) begin
      if (match[i]) begin
        lowest_match = 3'(i);
      end
    end
  end

  // The candidate follows the clock lane's slips modulo one word, because rotations
  // 7 and 14 see the same pattern.
  always_comb begin
    if (slip_later[4]) begin
      expected = (candidate == 3'd6) ? 3'd0 : candidate + 3'd1;
    end else if (slip_earlier[4]) begin
      expected = (candidate == 3'd0) ? 3'd6 : candidate - 3'd1;
    end else begin
      expected = candidate;
    end
  end

  assign expected_match = |(match & (7'd1 << expected));
  // A lock waits while the clock lane's select has wrapped and its slip is not
  // here yet, because the data pickers would take the new select with the old
  // rotation and land one bit off.
  assign load = !locked && streak == 2'd3 && expected_match && !clock_wrap &&
                (clock_settled || !patient);

  // lock rotation between 4 and 10
  logic [3:0] lock_rotation;

  assign lock_rotation = (expected >= 3'd4) ? 4'(expected) : 4'(expected) + 4'd7;

  // loss of lock
  logic [1:0] misses;
  logic       clock_miss;
  logic       unlock;

  assign clock_miss = !(|(clock_hit & (15'd1 << rotation_now[4])));
  assign unlock = locked && ((clock_miss && misses == 2'd3) || |out_of_range);

  // lock state
  logic [3:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      candidate <= '0;
      streak <= '0;
      misses <= '0;
      settle <= '0;
      err <= 1'b0;
      reloaded <= 1'b0;
    end else begin
      err <= unlock;
      reloaded <= load;

      if (!locked) begin
        settle <= '0;
        misses <= '0;
      end else if (settle != 4'd9) begin
        settle <= settle + 4'd1;
      end

      if (load) begin
        locked <= 1'b1;
      end else if (unlock) begin
        locked <= 1'b0;
        streak <= '0;
      end else if (locked) begin
        misses <= clock_miss ? misses + 2'd1 : 2'd0;
      end else if (streak != 2'd0 && expected_match) begin
        candidate <= expected;
        streak <= (streak == 2'd3) ? 2'd3 : streak + 2'd1;
      end else begin
        candidate <= lowest_match;
        streak <= (match != 7'd0) ? 2'd1 : 2'd0;
      end
    end
  end

  // windows and rotations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      rotation <= '0;
    end else begin
      for (int lane = 0; lane < 5; lane++) begin
        history[lane] <= window[lane][20:7];
        rotation[lane] <= load ? lock_rotation : rotation_now[lane];
      end
    end
  end

  // pixel unpack
  // The pixel loads only when the aligned word has DE high, through three
  // gates of eight bits, since it is read only at DE.
  logic [23:0] pixel_next;
  logic [2:0]  pixel_clk;

  assign pixel_next = {aligned[3][1:0], aligned[0][5:0],
                       aligned[3][3:2], aligned[1][4:0], aligned[0][6],
                       aligned[3][5:4], aligned[2][3:0], aligned[1][6:5]};

  for (genvar group = 0; group < 3; group++) begin : g_pixel_group
    ldb_bank_gate u_gate (
      .clk       (clk),
      .enable    (aligned[2][6]),
      .scan_en   (scan_en),
      .gated_clk (pixel_clk[group])
    );
  end

  for (genvar b = 0; b < 24; b++) begin : g_pixel_bit
    always_ff @(posedge pixel_clk[b / 8] or negedge rst_n) begin
      if (!rst_n) begin
        pix_rgb[b] <= 1'b0;
      end else begin
        pix_rgb[b] <= pixel_next[b];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_hs <= 1'b0;
      pix_vs <= 1'b0;
      pix_de <= 1'b0;
      pix_res <= 1'b0;
      pix_valid <= 1'b0;
    end else begin
      pix_hs <= aligned[2][4];
      pix_vs <= aligned[2][5];
      pix_de <= aligned[2][6];
      pix_res <= aligned[3][6];
      pix_valid <= locked && !unlock && settle == 4'd9;
    end
  end

  // lock checks
  // The checks see reset through their own wire, so lint does not take rst_n for a
  // synchronous input as well.
  logic in_reset;

  assign in_reset = !rst_n;

  for (genvar lane = 0; lane < 5; lane++) begin : g_rotation_check
    rotation_range: assert property (@(posedge clk) disable iff (in_reset)
      locked |-> rotation[lane] <= 4'd14);
  end

  // A data lane keeps the loaded rotation through the cycle after the load.
  for (genvar lane = 0; lane < 4; lane++) begin : g_reload_check
    reload_keeps_rotation: assert property (@(posedge clk) disable iff (in_reset)
      reloaded |=> rotation[lane] == $past(rotation[lane]));
  end

  valid_only_locked: assert property (@(posedge clk) disable iff (in_reset)
    pix_valid |-> locked);

  load_locks: assert property (@(posedge clk) disable iff (in_reset)
    load |=> locked);

endmodule
