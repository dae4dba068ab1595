// Expected DSI bursts from the link traffic, and the PPI monitor, for the Hazelnut-LDB testbench
package ldb_tb_scoreboard_pkg;
  import ldb_model_pkg::*;
  import ldb_tb_stimulus_pkg::*;

  // deskew depth of the block under test
`ifdef LDB_DESKEW_DEPTH
  localparam int DESKEW_DEPTH = `LDB_DESKEW_DEPTH;
`else
  localparam int DESKEW_DEPTH = 64;
`endif

  // FIFO entries and link A delay, from the specification's Deskew FIFO
  localparam int DESKEW_ENTRIES = DESKEW_DEPTH + 6;
  localparam int LINK_A_DELAY = DESKEW_DEPTH / 2 + 4;

  // Link A cycles from a word at the pins to the point where the bench hands its event to the model.
  // A line start must reach the model before the core starts its burst, which the link A delay
  // alone holds back. A line end waits until link B, lagging by up to DESKEW_DEPTH/2, has finished
  // the line, yet comes before the next line start, ten cycles later at the pins. A write is made
  // well within 20 cycles.
  localparam int LINE_START_DELAY = LINK_A_DELAY - 1;
  localparam int LINE_END_DELAY = DESKEW_DEPTH / 2 + 8;
  localparam int WRITE_DELAY = 20;

  typedef enum int {
    EVENT_LINE_START,
    EVENT_LINE_END,
    EVENT_WRITE
  } event_kind;

  class core_event;
    longint due;
    event_kind kind;
    bit vs;
    bit mode_b;
    int frame;
    int line;
    int line_words;
    bit cut;
    bit [5:0] address;
    bit [15:0] data;
  endclass

  // A whole set of register values that a frame may be built from
  class register_set;
    string name;
    bit [15:0] value [64];
  endclass

  class scoreboard;
    video_source source;
    dsi_stream_model models[$];
    config_receiver receiver;
    core_event events[$];
    longint a_edge;
    bit core_held;

    // link A line assembly
    bit a_last_valid;
    video_word a_last;
    int a_line_frame;
    int a_line_number;
    int a_count;
    bit a_line_ok;

    // link B lines by frame and line: 1 first word seen, 2 complete, 3 broken
    int b_line[longint];
    longint b_key;
    int b_count;
    bit b_last_valid;
    video_word b_last;

    // configuration traffic
    int writes;
    int bad_packets;
    int dropped_writes;

    // PPI
    bit mode_b;
    bit [3:0] last_req;
    bit [31:0] last_data;
    bit in_burst;
    bit burst_seen;
    bit partial_seen;
    bit [7:0] got[$];
    realtime burst_time;
    realtime waiting_since;
    realtime burst_limit;
    longint bytes [2];
    longint cycles [2];
    int bursts_checked;
    int lines_checked;
    string last_burst;

    // register sets, and for each frame the sets that all its bursts matched, one bit per set
    register_set sets[$];
    int frame_sets[int];

    function new(video_source video, bit initial_mode_b);
      dsi_stream_model first;
      source = video;
      mode_b = initial_mode_b;
      first = new(initial_mode_b);
      models.push_back(first);
      receiver = new();
      a_edge = 0;
      core_held = 0;
      a_last_valid = 0;
      a_line_frame = -1;
      a_line_number = -1;
      a_count = 0;
      a_line_ok = 0;
      b_key = -1;
      b_count = 0;
      b_last_valid = 0;
      writes = 0;
      bad_packets = 0;
      dropped_writes = 0;
      last_req = '0;
      last_data = '0;
      in_burst = 0;
      burst_seen = 0;
      partial_seen = 0;
      burst_time = 0;
      waiting_since = -1;
      burst_limit = 2000.0;
      bytes = '{0, 0};
      cycles = '{0, 0};
      bursts_checked = 0;
      lines_checked = 0;
      last_burst = "none";
    endfunction

    // The word that link A carried at this rising edge. valid is low while the link cannot deliver
    // pixels (reset, lock search).
    function void link_a_word(video_word w, bit valid);
      core_event e;
      int result;
      bit [5:0] address;
      bit [15:0] data;
      a_edge++;
      if (!valid) begin
        a_last_valid = 0;
        a_line_ok = 0;
        receiver.reset();
        return;
      end

      // configuration packets
      result = receiver.take_bit(w.res, w.vs, w.de, address, data);
      if (result == 2)
        bad_packets++;
      if (result == 1) begin
        e = new();
        e.kind = EVENT_WRITE;
        e.due = a_edge + WRITE_DELAY;
        e.address = address;
        e.data = data;
        if (core_held)
          dropped_writes++;
        else
          events.push_back(e);
      end

      // line start
      if (a_last_valid && w.hs && !a_last.hs) begin
        e = new();
        e.kind = EVENT_LINE_START;
        e.due = a_edge + LINE_START_DELAY;
        e.vs = w.vs;
        events.push_back(e);
      end

      // active pixels
      if (w.de) begin
        if (!a_last_valid || !a_last.de) begin
          a_line_frame = w.frame;
          a_line_number = w.active_line;
          a_count = 0;
          a_line_ok = a_last_valid && (w.pixel == 0);
        end else if (w.pixel != a_last.pixel + (w.mode_b ? 1 : 2)) begin
          a_line_ok = 0;
        end
        a_count++;
      end else if (a_last_valid && a_last.de) begin
        e = new();
        e.kind = EVENT_LINE_END;
        e.due = a_edge + LINE_END_DELAY;
        e.mode_b = a_last.mode_b;
        e.frame = a_line_frame;
        e.line = a_line_number;
        e.line_words = a_last.line_words;
        e.cut = !a_line_ok || a_count != a_last.line_words;
        events.push_back(e);
      end
      a_last = w;
      a_last_valid = 1;
    endfunction

    function void link_b_word(video_word w, bit valid);
      longint key;
      if (!valid) begin
        if (b_key >= 0)
          b_line[b_key] = 3;
        b_key = -1;
        b_last_valid = 0;
        return;
      end
      key = longint'(w.frame) * 4096 + w.active_line;
      if (w.de) begin
        if (!b_last_valid || !b_last.de) begin
          b_key = -1;
          if (w.pixel == 1) begin
            b_key = key;
            b_line[key] = 1;
            b_count = 1;
          end
        end else if (b_key == key && w.pixel == b_last.pixel + 2) begin
          b_count++;
        end else if (b_key >= 0) begin
          b_line[b_key] = 3;
          b_key = -1;
        end
      end else if (b_last_valid && b_last.de && b_key >= 0) begin
        b_line[b_key] = (b_count == b_last.line_words) ? 2 : 3;
        b_key = -1;
      end
      b_last = w;
      b_last_valid = 1;
    endfunction

    // Apply the events that the core has seen by this link A edge, in the order they happened.
    function void link_a_edge_done();
      core_event later[$];
      foreach (events[i])
        if (events[i].due <= a_edge)
          apply(events[i]);
        else
          later.push_back(events[i]);
      events = later;
    endfunction

    function video_line make_line(core_event e);
      video_line line = new();
      int pixels;
      int state;
      longint key;
      pixels = e.mode_b ? e.line_words : 2 * e.line_words;
      line.pixel = new[pixels];
      line.name = $sformatf("frame %0d line %0d", e.frame, e.line);
      line.odd_may_drop = 0;
      key = longint'(e.frame) * 4096 + e.line;
      state = b_line.exists(key) ? b_line[key] : 0;
      for (int p = 0; p < pixels; p++) begin
        line.pixel[p] = source.pixel_value(e.frame, e.line, p);
        if (!e.mode_b && p % 2 == 1 && state == 0)
          line.pixel[p] = '0;
      end
      if (!e.mode_b && (state == 1 || state == 3))
        line.odd_may_drop = 1;
      if (e.cut)
        line.name = {line.name, " (cut short at the link)"};
      return line;
    endfunction

    function void apply(core_event e);
      video_line line;
      case (e.kind)
        EVENT_WRITE: begin
          writes++;
          foreach (models[m])
            models[m].write(e.address, e.data);
        end
        EVENT_LINE_END: begin
          line = make_line(e);
          foreach (models[m])
            models[m].line_end(line);
        end
        EVENT_LINE_START: begin
          if (!core_held)
            foreach (models[m])
              models[m].line_start(e.vs);
        end
      endcase
    endfunction

    // rst_la_n: the line in progress and the events on their way are lost. A write that is still on
    // its way may or may not have been made, so both outcomes are kept until a burst tells.
    function void link_a_reset();
      core_event kept[$];
      dsi_stream_model other;
      int count;
      foreach (events[i])
        if (events[i].kind == EVENT_WRITE)
          kept.push_back(events[i]);
      events.delete();
      receiver.reset();
      a_last_valid = 0;
      a_line_ok = 0;
      foreach (models[m])
        models[m].link_a_reset();
      foreach (kept[i]) begin
        count = models.size();
        for (int m = 0; m < count; m++) begin
          other = models[m].copy();
          other.write(kept[i].address, kept[i].data);
          models.push_back(other);
        end
      end
    endfunction

    // rst_core_n or a mode switch: the core forgets its registers and waits for a frame start
    function void core_reset(bit new_mode_b);
      core_event kept[$];
      foreach (events[i])
        if (events[i].kind != EVENT_WRITE)
          kept.push_back(events[i]);
        else
          dropped_writes++;
      events = kept;
      mode_b = new_mode_b;
      while (models.size() > 1)
        void'(models.pop_back());
      models[0].core_reset(new_mode_b);
      burst_seen = 0;
      waiting_since = -1;
    endfunction

    // PPI monitor, called one nanosecond after each core clock edge with the outputs now on the
    // pins and the ppi_ready that the edge saw.
    function string tick(bit ready_at_edge, bit [3:0] req, bit [31:0] data, realtime now);
      string message;
      bit [3:0] lanes;
      lanes = mode_b ? 4'b0111 : 4'b1111;
      message = "";
      if ((req & ~lanes) != 0)
        return $sformatf("ppi_req is %b, beyond the lanes of the mode", req);

      if (last_req != 0 && ready_at_edge) begin
        if (!in_burst) begin
          message = start_burst(now);
          if (message != "")
            return message;
        end
        if (partial_seen)
          return "ppi_req stays high after a cycle that ended the burst";
        if (last_req != lanes) begin
          if (last_req != 4'b0001 && last_req != 4'b0011 && last_req != 4'b0111)
            return $sformatf("ppi_req is %b, not the first lanes of the burst", last_req);
          partial_seen = 1;
        end
        for (int l = 0; l < 4; l++)
          if (last_req[l])
            got.push_back(last_data[8 * l +: 8]);
        bytes[mode_b] += $countones(last_req);
        cycles[mode_b]++;
      end else if (last_req != 0) begin
        if (req != last_req)
          return $sformatf("ppi_req went from %b to %b while ppi_ready was low", last_req, req);
        for (int l = 0; l < 4; l++)
          if (req[l] && data[8 * l +: 8] != last_data[8 * l +: 8])
            return $sformatf("ppi_data lane %0d changed from %h to %h while ppi_ready was low", l,
                             last_data[8 * l +: 8], data[8 * l +: 8]);
      end

      if (in_burst && req == 0)
        message = end_burst(now);
      last_req = req;
      last_data = data;

      // a burst that the core owes
      if (!in_burst && req == 0 && models[0].expected.size() > 0) begin
        if (waiting_since < 0)
          waiting_since = now;
        else if (now - waiting_since > burst_limit && message == "")
          message = $sformatf("no burst for %s after %0.0f ns", models[0].expected[0].what,
                              now - waiting_since);
      end else if (req != 0) begin
        waiting_since = -1;
      end
      return message;
    endfunction

    function string start_burst(realtime now);
      dsi_stream_model kept[$];
      foreach (models[m])
        if (models[m].expected.size() > 0)
          kept.push_back(models[m]);
      if (kept.size() == 0)
        return $sformatf("a burst started where none was due (last burst: %s)", last_burst);
      models = kept;
      in_burst = 1;
      burst_seen = 1;
      partial_seen = 0;
      got.delete();
      burst_time = now;
      waiting_since = -1;
      return "";
    endfunction

    function string end_burst(realtime now);
      dsi_stream_model kept[$];
      string message;
      string first_message;
      in_burst = 0;
      first_message = "";
      if (sets.size() > 0) begin
        message = classify(models[0].expected[0]);
        if (message != "")
          return $sformatf("burst from %0.1f ns: %s", burst_time, message);
      end
      foreach (models[m]) begin
        message = compare(models[m].expected[0], got, 0);
        if (message == "")
          kept.push_back(models[m]);
        else if (first_message == "")
          first_message = message;
      end
      if (kept.size() == 0)
        return $sformatf("burst from %0.1f ns: %s", burst_time, first_message);
      models = kept;
      bursts_checked++;
      if (models[0].expected[0].payload_start >= 0)
        lines_checked++;
      last_burst = models[0].expected[0].what;
      foreach (models[m]) begin
        void'(models[m].expected.pop_front());
        models[m].burst_done();
      end
      return "";
    endfunction

    // The burst just received is built again from each register set. It must match at least one,
    // and a frame's bursts must all match the same one.
    function string classify(dsi_burst expected);
      dsi_burst rebuilt;
      int matching;
      matching = 0;
      foreach (sets[s]) begin
        rebuilt = models[0].build_from(sets[s].value, expected.frame_start, expected.after_vs, expected.line);
        if (compare(rebuilt, got, 0) == "")
          matching |= 1 << s;
      end
      if (matching == 0)
        return $sformatf("frame %0d: %s matches none of the register sets, so it was built from a mix",
                         expected.frame, expected.what);
      if (frame_sets.exists(expected.frame) && (frame_sets[expected.frame] & matching) == 0)
        return $sformatf("frame %0d: %s matches %s, the frame's earlier bursts %s", expected.frame,
                         expected.what, set_names(matching), set_names(frame_sets[expected.frame]));
      if (frame_sets.exists(expected.frame))
        matching &= frame_sets[expected.frame];
      frame_sets[expected.frame] = matching;
      return "";
    endfunction

    function string set_names(int mask);
      string names;
      names = "";
      foreach (sets[s])
        if (mask & (1 << s))
          names = {names, names == "" ? "" : " or ", sets[s].name};
      return names;
    endfunction

    // A burst cut by a core reset must agree with the expected one as far as it went.
    function string abandon_burst();
      string message;
      bit any;
      if (!in_burst) begin
        last_req = '0;
        return "";
      end
      in_burst = 0;
      last_req = '0;
      any = 0;
      message = "";
      foreach (models[m])
        if (models[m].expected.size() > 0) begin
          message = compare(models[m].expected[0], got, 1);
          if (message == "")
            any = 1;
        end
      if (!any)
        return $sformatf("burst from %0.1f ns cut by reset: %s", burst_time, message);
      return "";
    endfunction

    // With odd_may_drop, each odd pixel of the payload is either as expected or zero, and once one
    // is zero the rest are too. The checksum must then match the payload that was sent.
    static function string compare(dsi_burst expected, bit [7:0] received[$], bit prefix_only);
      int length;
      int payload_end;
      int offset;
      bit dropped;
      bit as_expected;
      bit zero;
      bit [15:0] crc;
      length = expected.data.size();
      if (!prefix_only && received.size() != length)
        return $sformatf("%0d bytes, expected %0d for %s", received.size(), length, expected.what);
      if (received.size() > length)
        return $sformatf("%0d bytes, more than the %0d of %s", received.size(), length, expected.what);
      if (!expected.odd_may_drop) begin
        foreach (received[i])
          if (received[i] != expected.data[i])
            return $sformatf("byte %0d is %h, expected %h in %s", i, received[i], expected.data[i],
                             expected.what);
        return "";
      end

      payload_end = expected.payload_start + expected.payload_length;
      dropped = 0;
      crc = 16'hFFFF;
      foreach (received[i]) begin
        offset = i - expected.payload_start;
        if (offset >= 0 && i < payload_end) begin
          crc = dsi_crc16(crc, received[i]);
          if ((offset / 3) % 2 == 1 && offset % 3 == 0) begin
            as_expected = 1;
            zero = 1;
            for (int k = i; k < i + 3 && k < received.size(); k++) begin
              as_expected = as_expected && (received[k] == expected.data[k]);
              zero = zero && (received[k] == 8'h00);
            end
            if (zero)
              dropped = 1;
            else if (!as_expected || dropped)
              return $sformatf("odd pixel at byte %0d is %h %h %h, expected %s in %s", i,
                               received[i], received[i + 1], received[i + 2],
                               dropped ? "zero after a dropped pixel" :
                                         $sformatf("%h %h %h or zero", expected.data[i],
                                                   expected.data[i + 1], expected.data[i + 2]),
                               expected.what);
          end else if ((offset / 3) % 2 == 0 && received[i] != expected.data[i]) begin
            return $sformatf("byte %0d is %h, expected %h in %s", i, received[i], expected.data[i],
                             expected.what);
          end
        end else if (i == payload_end && received[i] != crc[7:0]) begin
          return $sformatf("checksum low byte is %h, the payload sent gives %h in %s", received[i],
                           crc[7:0], expected.what);
        end else if (i == payload_end + 1 && received[i] != crc[15:8]) begin
          return $sformatf("checksum high byte is %h, the payload sent gives %h in %s", received[i],
                           crc[15:8], expected.what);
        end else if (i < expected.payload_start && received[i] != expected.data[i]) begin
          return $sformatf("byte %0d is %h, expected %h in %s", i, received[i], expected.data[i],
                           expected.what);
        end
      end
      return "";
    endfunction

    // bytes of the expected burst still to be taken
    function int bytes_left();
      if (models[0].expected.size() == 0)
        return 0;
      return models[0].expected[0].data.size() - (in_burst ? got.size() : 0);
    endfunction

    function bit burst_pending();
      return in_burst || models[0].expected.size() > 0;
    endfunction
  endclass

endpackage
