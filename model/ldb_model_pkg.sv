// Reference model of Hazelnut-LDB for the testbench
package ldb_model_pkg;

  // register map
  localparam int REG_CTRL      = 6'h00;
  localparam int REG_HACT_A    = 6'h01;
  localparam int REG_HACT_B    = 6'h02;
  localparam int REG_HBP_B     = 6'h03;
  localparam int REG_HSA       = 6'h04;
  localparam int REG_DT_PIXEL  = 6'h05;
  localparam int REG_CMD_COUNT = 6'h06;
  localparam int REG_BLANK_DT  = 6'h07;
  localparam int REG_CMD_BASE  = 6'h08;
  localparam int CMD_ENTRIES   = 28;

  // CTRL bit that commits the main file to the next frame start
  localparam bit [15:0] CTRL_COMMIT = 16'h8000;

  // DSI data types
  localparam bit [5:0] DT_VSS = 6'h01;
  localparam bit [5:0] DT_VSE = 6'h11;
  localparam bit [5:0] DT_HSS = 6'h21;
  localparam bit [5:0] DT_HSE = 6'h31;

  localparam bit [7:0] CFG_START = 8'hD5;

  // link word
  localparam bit [6:0] CLOCK_PATTERN = 7'b1100011;

  // words from the first clocked edge after a link reset to the first word that the aligner
  // searches, and to the word from which a lock no longer waits for the clock lane to settle
  localparam int SEARCH_WAIT = 512;
  localparam int SETTLE_WAIT = 600;

  function automatic bit [15:0] register_default(int address);
    case (address)
      REG_CTRL:     return 16'h0001;
      REG_HACT_A:   return 16'd1920;
      REG_HACT_B:   return 16'd1280;
      REG_HBP_B:    return 16'd772;
      REG_HSA:      return 16'd114;
      REG_DT_PIXEL: return 16'h003E;
      REG_BLANK_DT: return 16'h0019;
      default:      return 16'h0000;
    endcase
  endfunction

  // Lane words of one link cycle, slot 0 in bit 0, lane 4 the clock lane.
  function automatic bit [34:0] link_word(bit [23:0] rgb, bit hs, bit vs, bit de, bit res);
    bit [7:0] r;
    bit [7:0] g;
    bit [7:0] b;
    bit [6:0] lane [5];
    r = rgb[23:16];
    g = rgb[15:8];
    b = rgb[7:0];
    lane[0] = {g[0], r[5], r[4], r[3], r[2], r[1], r[0]};
    lane[1] = {b[1], b[0], g[5], g[4], g[3], g[2], g[1]};
    lane[2] = {de, vs, hs, b[5], b[4], b[3], b[2]};
    lane[3] = {res, b[7], b[6], g[7], g[6], r[7], r[6]};
    lane[4] = CLOCK_PATTERN;
    return {lane[4], lane[3], lane[2], lane[1], lane[0]};
  endfunction

  // DSI header ECC
  function automatic bit [7:0] dsi_ecc(bit [7:0] id, bit [7:0] byte1, bit [7:0] byte2);
    bit [23:0] d;
    bit [5:0] p;
    d = {byte2, byte1, id};
    p[0] = ^(d & 24'hF12CB7);
    p[1] = ^(d & 24'hF2555B);
    p[2] = ^(d & 24'h749A6D);
    p[3] = ^(d & 24'hB8E38E);
    p[4] = ^(d & 24'hDF03F0);
    p[5] = ^(d & 24'hEFFC00);
    return {2'b00, p};
  endfunction

  // DSI checksum, least significant bit first
  function automatic bit [15:0] dsi_crc16(bit [15:0] crc, bit [7:0] data);
    bit feedback;
    for (int i = 0; i < 8; i++) begin
      feedback = crc[0] ^ data[i];
      crc = crc >> 1;
      if (feedback)
        crc = crc ^ 16'h8408;
    end
    return crc;
  endfunction

  // configuration CRC-8, most significant bit first
  function automatic bit [7:0] cfg_crc8(bit [23:0] message);
    bit [7:0] crc;
    bit feedback;
    crc = 8'h00;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[7] ^ message[i];
      crc = crc << 1;
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  // Configuration packet, bit 39 sent first. A bad packet has its CRC inverted in bit 0.
  function automatic bit [39:0] cfg_packet(bit [7:0] address_byte, bit [15:0] data, bit bad_crc);
    bit [7:0] crc;
    crc = cfg_crc8({address_byte, data});
    if (bad_crc)
      crc[0] = ~crc[0];
    return {CFG_START, address_byte, data, crc};
  endfunction

  // one line as written into the line buffer
  class video_line;
    bit [23:0] pixel[];
    bit odd_may_drop;
    string name;
  endclass

  // The bytes of one HS burst. Where odd_may_drop is set, the odd pixels of the payload may turn to
  // zero from some pixel on, and the checksum is then taken over the bytes received. The frame
  // count, the line and the start packet are kept, so that the burst can be built again from
  // other settings.
  class dsi_burst;
    bit [7:0] data[$];
    int payload_start = -1;
    int payload_length = 0;
    bit odd_may_drop = 0;
    string what = "";
    int frame = -1;
    bit frame_start = 0;
    bit after_vs = 0;
    video_line line = null;
  endclass

  function automatic void put_short(dsi_burst burst, bit [7:0] id, bit [7:0] byte1, bit [7:0] byte2);
    burst.data.push_back(id);
    burst.data.push_back(byte1);
    burst.data.push_back(byte2);
    burst.data.push_back(dsi_ecc(id, byte1, byte2));
  endfunction

  function automatic void put_long(dsi_burst burst, bit [7:0] id, bit [7:0] payload[$]);
    bit [15:0] count;
    bit [15:0] crc;
    count = payload.size();
    crc = 16'hFFFF;
    put_short(burst, id, count[7:0], count[15:8]);
    foreach (payload[i]) begin
      burst.data.push_back(payload[i]);
      crc = dsi_crc16(crc, payload[i]);
    end
    burst.data.push_back(crc[7:0]);
    burst.data.push_back(crc[15:8]);
  endfunction

  // Model of the line buffer hand-over, the register file with its shadow and the packetizer,
  // one event at a time. The bench calls it in the order the core sees the events. The reader
  // and the packetizer each keep their own last VS level, because an event lost by the
  // packetizer still reaches the reader. The shadow follows the reader's frame starts, and each
  // burst is built from the shadow as it stands when the packetizer takes the burst's event.
  class dsi_stream_model;
    bit [15:0] registers [64];
    bit [15:0] shadow [64];
    bit [15:0] burst_ctrl;
    bit commit_pending;
    bit mode_b;
    bit started;
    int frame;
    bit armed;
    int write_count;
    int read_count;
    video_line bank [3];
    bit last_vs;
    bit reader_last_vs;
    bit reload_pending;
    bit busy;
    bit reading;
    bit pending;
    bit pending_vs;
    int lost_events;
    int overruns;
    dsi_burst expected[$];

    function new(bit initial_mode_b);
      core_reset(initial_mode_b);
      write_count = 0;
      read_count = 0;
      lost_events = 0;
      overruns = 0;
    endfunction

    function dsi_stream_model copy();
      dsi_stream_model other = new(mode_b);
      other.registers = registers;
      other.shadow = shadow;
      other.burst_ctrl = burst_ctrl;
      other.commit_pending = commit_pending;
      other.started = started;
      other.frame = frame;
      other.armed = armed;
      other.write_count = write_count;
      other.read_count = read_count;
      other.bank = bank;
      other.last_vs = last_vs;
      other.reader_last_vs = reader_last_vs;
      other.reload_pending = reload_pending;
      other.busy = busy;
      other.reading = reading;
      other.pending = pending;
      other.pending_vs = pending_vs;
      other.lost_events = lost_events;
      other.overruns = overruns;
      other.expected = expected;
      return other;
    endfunction

    // rst_core_n, or the core hold of a mode switch
    function void core_reset(bit new_mode_b);
      for (int a = 0; a < 64; a++) begin
        registers[a] = register_default(a);
        shadow[a] = register_default(a);
      end
      burst_ctrl = register_default(REG_CTRL);
      commit_pending = 0;
      mode_b = new_mode_b;
      started = 0;
      frame = -1;
      armed = 0;

      // A frame start needs a line event with VS low first, so none has been seen yet.
      last_vs = 1;
      reader_last_vs = 1;
      reload_pending = 0;
      busy = 0;
      reading = 0;
      pending = 0;
      expected.delete();
    endfunction

    // rst_la_n: the reader waits for the next frame start
    function void link_a_reset();
      armed = 0;
      reload_pending = 0;
    endfunction

    // A CTRL write with the commit bit set marks the whole main file for the next frame start.
    function void write(int address, bit [15:0] data);
      registers[address] = data;
      if (address == REG_CTRL && (data & CTRL_COMMIT) != 0)
        commit_pending = 1;
    endfunction

    // The writer keeps its counter, and rewrites the bank, only when the reader is armed and the step
    // would put it three lines ahead.
    function void line_end(video_line line);
      if (armed && write_count + 1 - read_count >= 3) begin
        overruns++;
      end else begin
        bank[write_count % 3] = line;
        write_count++;
      end
    endfunction

    // The reader takes the writer's count at a frame start, or after the line it is reading. The
    // frame start is also the commit point, whether the packetizer is busy or not.
    local function void reader_event(bit vs);
      bit frame_start;
      frame_start = vs && !reader_last_vs;
      reader_last_vs = vs;
      if (!frame_start)
        return;
      if (commit_pending)
        shadow = registers;
      commit_pending = 0;
      if (reading)
        reload_pending = 1;
      else
        reload();
    endfunction

    local function void reload();
      armed = 1;
      read_count = write_count;
      reload_pending = 0;
    endfunction

    function void line_start(bit vs);
      reader_event(vs);
      if (!busy) begin
        take(vs);
      end else if (!pending) begin
        pending = 1;
        pending_vs = vs;
      end else begin
        lost_events++;
      end
    endfunction

    function void burst_done();
      busy = 0;
      if (reading)
        read_count++;
      reading = 0;
      if (reload_pending)
        reload();
      if (pending) begin
        pending = 0;
        take(pending_vs);
      end
    endfunction

    local function void take(bit vs);
      bit frame_start;
      bit after_vs;
      video_line line;
      frame_start = vs && !last_vs;
      after_vs = !vs && last_vs;
      last_vs = vs;
      burst_ctrl = shadow[REG_CTRL];
      if (frame_start) begin
        started = 1;
        frame++;
      end
      if (!started)
        return;
      line = null;
      if (armed && read_count != write_count)
        line = bank[read_count % 3];

      // with video disabled an available line is released unread
      if (!shadow[REG_CTRL][0]) begin
        if (line != null)
          read_count++;
        return;
      end
      expected.push_back(build(frame_start, after_vs, line));
      busy = 1;
      reading = (line != null);
    endfunction

    function dsi_burst build(bit frame_start, bit after_vs, video_line line);
      return build_from(shadow, frame_start, after_vs, line);
    endfunction

    function dsi_burst build_from(bit [15:0] settings [64], bit frame_start, bit after_vs, video_line line);
      dsi_burst burst = new();
      bit [1:0] channel;
      bit sync_pulses;
      bit commands;
      bit [5:0] start_type;
      int count;
      int active;
      bit [7:0] payload[$];
      burst.frame = frame;
      burst.frame_start = frame_start;
      burst.after_vs = after_vs;
      burst.line = line;
      channel = settings[REG_CTRL][7:6];
      sync_pulses = settings[REG_CTRL][1];
      commands = settings[REG_CTRL][2];

      // start packet
      start_type = DT_HSS;
      if (frame_start)
        start_type = DT_VSS;
      else if (after_vs && sync_pulses)
        start_type = DT_VSE;
      put_short(burst, {channel, start_type}, 8'h00, 8'h00);
      burst.what = frame_start ? "VSS" : (start_type == DT_VSE ? "VSE" : "HSS");

      // horizontal sync pulse
      if (sync_pulses) begin
        payload.delete();
        repeat (settings[REG_HSA]) payload.push_back(8'h00);
        put_long(burst, {channel, settings[REG_BLANK_DT][5:0]}, payload);
        put_short(burst, {channel, DT_HSE}, 8'h00, 8'h00);
      end

      // command table
      if (frame_start && commands) begin
        count = settings[REG_CMD_COUNT];
        if (count > CMD_ENTRIES)
          count = CMD_ENTRIES;
        for (int e = 0; e < count; e++)
          put_short(burst, settings[REG_CMD_BASE + 2 * e][7:0], settings[REG_CMD_BASE + 2 * e][15:8],
                    settings[REG_CMD_BASE + 2 * e + 1][7:0]);
        burst.what = {burst.what, $sformatf(" +%0d commands", count)};
      end

      // horizontal back porch
      if (mode_b) begin
        payload.delete();
        repeat (settings[REG_HBP_B]) payload.push_back(8'h00);
        put_long(burst, {channel, settings[REG_BLANK_DT][5:0]}, payload);
      end

      // pixels, or blanking of the same length
      active = mode_b ? {settings[REG_HACT_B][10:2], 2'b00} : {settings[REG_HACT_A][10:2], 2'b00};
      payload.delete();
      if (line != null) begin
        for (int p = 0; p < active; p++) begin
          payload.push_back(line.pixel[p][23:16]);
          payload.push_back(line.pixel[p][15:8]);
          payload.push_back(line.pixel[p][7:0]);
        end
        burst.payload_start = burst.data.size() + 4;
        burst.payload_length = payload.size();
        burst.odd_may_drop = line.odd_may_drop;
        put_long(burst, {channel, settings[REG_DT_PIXEL][5:0]}, payload);
        burst.what = {burst.what, " + ", line.name};
      end else if (mode_b) begin
        repeat (3 * active) payload.push_back(8'h00);
        put_long(burst, {channel, settings[REG_BLANK_DT][5:0]}, payload);
        burst.what = {burst.what, " + blanking"};
      end
      return burst;
    endfunction
  endclass

  // Configuration receiver on link A's RES bit
  class config_receiver;
    bit [7:0] hunt;
    int taken;
    bit [31:0] body;

    function new();
      reset();
    endfunction

    function void reset();
      hunt = 8'h00;
      taken = -1;
      body = '0;
    endfunction

    // Returns 1 for a good packet, 2 for a bad one, 0 otherwise.
    function int take_bit(bit res, bit vs, bit de, output bit [5:0] address, output bit [15:0] data);
      bit [7:0] crc;
      bit bad;
      address = body[29:24];
      data = body[23:8];
      if (!vs || de) begin
        reset();
        return 0;
      end
      if (taken < 0) begin
        hunt = {hunt[6:0], res};
        if (hunt == CFG_START)
          taken = 0;
        return 0;
      end
      body = {body[30:0], res};
      taken++;
      if (taken < 32)
        return 0;
      address = body[29:24];
      data = body[23:8];
      crc = cfg_crc8(body[31:8]);
      bad = (crc != body[7:0] || body[31:30] != 2'b00);
      reset();
      return bad ? 2 : 1;
    endfunction
  endclass

  // One lane's phase picker, stepped once for each rising edge of its link clock. Besides the
  // loop state it keeps the outputs that the aligner sees: the picked word, the slip flags and
  // the bit that an earlier slip skips.
  class phase_picker;
    int sp;
    int code;
    int hysteresis;
    int hold_off;
    int vote_q;
    bit straddle_q;
    bit near_q;
    bit clear_q;
    bit centred_q;
    bit escape;
    int last_step;
    bit settled;
    bit [27:0] current;
    bit [27:0] previous;
    bit coarse_moved;
    int last_vote;
    bit wrapped_later;
    bit wrapped_earlier;
    bit [6:0] bits;
    bit slip_later;
    bit slip_earlier;
    bit lost_bit;

    function new();
      reset();
    endfunction

    function void reset();
      sp = 14;
      code = 16;
      hysteresis = 0;
      hold_off = 5;
      vote_q = 0;
      straddle_q = 0;
      near_q = 0;
      clear_q = 0;
      centred_q = 0;
      escape = 0;
      last_step = 0;
      settled = 0;
      current = '0;
      previous = '0;
      coarse_moved = 0;
      last_vote = 0;
      wrapped_later = 0;
      wrapped_earlier = 0;
      bits = '0;
      slip_later = 0;
      slip_earlier = 0;
      lost_bit = 0;
    endfunction

    // +1 to sample later, -1 to sample earlier, 0 for none
    static function int vote(bit [27:0] word, bit [27:0] prior, int select);
      int later;
      int earlier;
      int phase;
      int class_of_gap;
      bit left;
      later = 0;
      earlier = 0;
      phase = select % 4;
      for (int i = 0; i < 28; i++) begin
        left = (i == 0) ? prior[27] : word[i - 1];
        if (left != word[i]) begin
          class_of_gap = (i - phase + 4) % 4;
          if (class_of_gap == 0 || class_of_gap == 3)
            later++;
          else
            earlier++;
        end
      end
      if (later > earlier)
        return 1;
      if (earlier > later)
        return -1;
      return 0;
    endfunction

    // Which gap classes of the word hold a transition: class 0 (just before a picked sample) in
    // bit 0, class 1 (just after it) in bit 1 and so on.
    static function bit [3:0] classes_seen(bit [27:0] word, bit [27:0] prior, int select);
      bit [3:0] seen;
      bit left;
      seen = '0;
      for (int i = 0; i < 28; i++) begin
        left = (i == 0) ? prior[27] : word[i - 1];
        if (left != word[i])
          seen[(i - select % 4 + 4) % 4] = 1;
      end
      return seen;
    endfunction

    // bit k of the picked word is sample sp + 4k of the previous word followed by the current one
    static function bit [6:0] pick(bit [27:0] word, bit [27:0] prior, int select);
      bit [55:0] samples;
      bit [6:0] picked;
      samples = {word, prior};
      for (int k = 0; k < 7; k++)
        picked[k] = samples[select + 4 * k];
      return picked;
    endfunction

    // One rising edge. captured is the word taken on the last falling edge. With load set the
    // aligner loads the select and code of the clock lane instead of the vote.
    function void step(bit [27:0] captured, bit load, int load_sp, int load_code);
      int next_vote;
      int step_vote;
      bit [3:0] seen;
      next_vote = vote(current, previous, sp);
      seen = classes_seen(current, previous, sp);
      bits = pick(current, previous, sp);
      slip_later = wrapped_later;
      slip_earlier = wrapped_earlier;
      lost_bit = previous[0];
      coarse_moved = 0;
      wrapped_later = 0;
      wrapped_earlier = 0;

      // A word with transitions on both sides of the picked sample starts an escape, in which
      // every word with a transition next to the sample votes later, until a word has its
      // transitions only half a bit away. Only votes that the loop takes move the escape.
      // The sample is settled near its eye centre after a word with transitions in both
      // half-bit classes, or a fine step against the one before, since the last coarse move
      // or load.
      step_vote = vote_q;
      if ((escape || straddle_q) && near_q)
        step_vote = 1;
      if (!load && hold_off == 0) begin
        escape = straddle_q || (escape && !clear_q);
        if (centred_q)
          settled = 1;
      end

      if (load) begin
        sp = load_sp;
        code = load_code;
        hysteresis = 0;
        hold_off = 5;
        escape = 0;
        last_step = 0;
        settled = 0;
      end else if (hold_off > 0) begin
        hold_off--;
      end else if (step_vote > 0) begin
        if (code < 31) begin
          code++;
          hysteresis = 0;
          hold_off = 5;
          if (last_step < 0)
            settled = 1;
          last_step = 1;
        end else if (hysteresis < 3) begin
          hysteresis++;
        end else begin
          wrapped_later = (sp == 27);
          sp = (sp == 27) ? 24 : sp + 1;
          code = 16;
          hysteresis = 0;
          hold_off = 5;
          coarse_moved = 1;
          last_step = 0;
          settled = 0;
        end
      end else if (step_vote < 0) begin
        if (code > 0) begin
          code--;
          hysteresis = 0;
          hold_off = 5;
          if (last_step > 0)
            settled = 1;
          last_step = -1;
        end else if (hysteresis > -3) begin
          hysteresis--;
        end else begin
          wrapped_earlier = (sp == 0);
          sp = (sp == 0) ? 3 : sp - 1;
          code = 16;
          hysteresis = 0;
          hold_off = 5;
          coarse_moved = 1;
          last_step = 0;
          settled = 0;
        end
      end

      // the vote as the loop takes it at the next edge
      vote_q = next_vote;
      straddle_q = seen[0] && seen[1];
      near_q = seen[0] || seen[1];
      clear_q = !(seen[0] || seen[1]) && (seen[2] || seen[3]);
      centred_q = seen[2] && seen[3];
      last_vote = ((escape || straddle_q) && near_q) ? 1 : next_vote;
      previous = current;
      current = captured;
    endfunction
  endclass

  // The aligner of one link, stepped at each rising edge from the pickers' outputs before it. Each
  // lane's window holds its last three picked words, oldest bit first. A later slip repeats a bit,
  // which is dropped, and an earlier slip skips one, which the picker hands over.
  class link_aligner;
    bit [13:0] history [5];
    int rotation [5];
    bit locked;
    int candidate;
    int streak;
    int misses;
    int settle;
    int startup;
    bit load;
    bit reloaded;
    bit unlock;
    bit valid;
    int lock_count;
    int unlock_count;

    function new();
      reset();
      lock_count = 0;
      unlock_count = 0;
    endfunction

    function void reset();
      for (int l = 0; l < 5; l++) begin
        history[l] = '0;
        rotation[l] = 0;
      end
      locked = 0;
      candidate = 0;
      streak = 0;
      misses = 0;
      settle = 0;
      startup = 0;
      load = 0;
      reloaded = 0;
      unlock = 0;
      valid = 0;
    endfunction

    // Returns 1 when the data pickers are loaded at this edge.
    function bit step(phase_picker lane [5]);
      bit [20:0] window [5];
      bit later [5];
      bit earlier [5];
      int rotation_now [5];
      bit out_of_range;
      bit [14:0] clock_hit;
      bit [6:0] match;
      int lowest;
      int expected;
      bit expected_match;
      bit clock_miss;

      // A data lane's slip at the edge after a load belongs to the word picked before the load, at
      // the select that the load replaced, so neither its window nor its rotation takes it.
      for (int l = 0; l < 5; l++) begin
        later[l] = lane[l].slip_later && !(reloaded && l < 4);
        earlier[l] = lane[l].slip_earlier && !(reloaded && l < 4);
      end

      // windows and rotations
      out_of_range = 0;
      for (int l = 0; l < 5; l++) begin
        if (later[l])
          window[l] = {lane[l].bits[6:1], history[l], history[l][0]};
        else if (earlier[l])
          window[l] = {lane[l].bits, lane[l].lost_bit, history[l][13:1]};
        else
          window[l] = {lane[l].bits, history[l]};
        rotation_now[l] = rotation[l] + later[l] - earlier[l];
        if (rotation_now[l] < 0 || rotation_now[l] > 14)
          out_of_range = 1;
      end
      for (int r = 0; r < 15; r++)
        clock_hit[r] = (window[4][r +: 7] == CLOCK_PATTERN);

      // search, with the candidate following the clock lane's slips modulo one word
      match = (startup >= SEARCH_WAIT) ? clock_hit[13:7] : 7'd0;
      lowest = 0;
      for (int i = 6; i >= 0; i--)
        if (match[i])
          lowest = i;
      expected = candidate;
      if (lane[4].slip_later)
        expected = (candidate + 1) % 7;
      else if (lane[4].slip_earlier)
        expected = (candidate + 6) % 7;
      expected_match = match[expected];
      // no lock while the clock lane's select wrap is still on its way as a slip, nor before
      // SETTLE_WAIT while the clock lane has not settled
      load = !locked && streak == 3 && expected_match && !(lane[4].wrapped_later || lane[4].wrapped_earlier) &&
             (lane[4].settled || startup >= SETTLE_WAIT);

      // loss of lock
      clock_miss = !(rotation_now[4] >= 0 && rotation_now[4] <= 14 && clock_hit[rotation_now[4]]);
      unlock = locked && ((clock_miss && misses == 3) || out_of_range);

      valid = locked && !unlock && settle == 9;
      if (!locked) begin
        settle = 0;
        misses = 0;
      end else if (settle != 9) begin
        settle++;
      end
      if (load) begin
        locked = 1;
        lock_count++;
      end else if (unlock) begin
        locked = 0;
        streak = 0;
        unlock_count++;
      end else if (locked) begin
        misses = clock_miss ? misses + 1 : 0;
      end else if (streak != 0 && expected_match) begin
        candidate = expected;
        if (streak < 3)
          streak++;
      end else begin
        candidate = lowest;
        streak = (match != 0) ? 1 : 0;
      end
      if (startup < SETTLE_WAIT)
        startup++;
      for (int l = 0; l < 5; l++) begin
        history[l] = window[l][20:7];
        rotation[l] = load ? (expected >= 4 ? expected : expected + 7) : rotation_now[l];
      end
      reloaded = load;
      return load;
    endfunction
  endclass

endpackage
