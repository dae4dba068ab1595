// Video source and random numbers for the Hazelnut-LDB testbench
package ldb_tb_stimulus_pkg;
  import ldb_model_pkg::*;

  // xorshift, so that every simulator and netlist run sees the same choices
  class random_numbers;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[31:0];
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction
  endclass

  function automatic bit [31:0] mix(bit [31:0] a, bit [31:0] b, bit [31:0] c, bit [31:0] d);
    bit [31:0] h;
    h = a ^ 32'h2545_F491;
    h = (h ^ b) * 32'h9E37_79B1;
    h = h ^ (h >> 15);
    h = (h ^ c) * 32'h85EB_CA77;
    h = h ^ (h >> 13);
    h = (h ^ d) * 32'hC2B2_AE3D;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Video timing of one mode, in link cycles. In mode_a a link carries half the pixels.
  class video_format;
    bit mode_b;
    int line_cycles;
    int sync_cycles;
    int active_start;
    int active_cycles;
    int vs_lines;
    int active_lines;
    int vfp_lines;

    function new(bit is_mode_b, int line_length, int lines);
      mode_b = is_mode_b;
      line_cycles = line_length;
      sync_cycles = 4;
      active_start = is_mode_b ? 40 : 10;
      active_cycles = is_mode_b ? 1280 : 960;
      vs_lines = 1;
      active_lines = lines;
      vfp_lines = 1;
    endfunction

    function int frame_lines();
      return vs_lines + active_lines + vfp_lines;
    endfunction

    function longint frame_cycles();
      return longint'(line_cycles) * frame_lines();
    endfunction
  endclass

  typedef struct {
    bit [23:0] rgb;
    bit hs;
    bit vs;
    bit de;
    bit res;
    bit mode_b;
    int frame;
    int line;
    int active_line;
    int pixel;
    int x;
    int line_words;
  } video_word;

  class video_segment;
    longint start;
    longint phase;
    int first_frame;
    int b_stray;
    video_format format;
  endclass

  // The video of both links. Link B lags link A by skew_b cycles, and is idle in mode_b.
  class video_source;
    video_segment segments[$];
    int skew_b;
    int b_lead_words;
    longint b_busy_from;
    longint b_busy_until;
    bit [31:0] seed;
    bit cfg_bits[int][$];
    int packet_start;

    function new(bit [31:0] run_seed);
      seed = run_seed;
      skew_b = 0;
      b_lead_words = 0;
      b_busy_from = -1;
      b_busy_until = -1;
      packet_start = 24;
    endfunction

    // The first frame begins lead_in cycles after cycle 0, after a line start with VS low.
    function void start(video_format format, longint lead_in);
      video_segment segment = new();
      segment.start = 0;
      segment.phase = -lead_in;
      segment.first_frame = 0;
      segment.b_stray = 0;
      segment.format = format;
      segments.push_back(segment);
    endfunction

    // From link A cycle at_cycle on, the video has the new format at the given frame position. A
    // lead-in before the first frame can carry stray link B words.
    function void switch_format(longint at_cycle, video_format format, longint phase, int b_stray = 0);
      video_segment segment = new();
      video_word last;
      last = word(0, at_cycle - 1);
      segment.start = at_cycle;
      segment.phase = phase;
      segment.b_stray = b_stray;
      segment.first_frame = segments[segments.size() - 1].first_frame + 1;
      if (last.frame >= segment.first_frame)
        segment.first_frame = last.frame + 1;
      segment.format = format;
      segments.push_back(segment);
    endfunction

    function int newest_first_frame();
      return segments[segments.size() - 1].first_frame;
    endfunction

    function void add_packet(int frame, bit [7:0] address_byte, bit [15:0] data, bit bad_crc);
      bit [39:0] packet;
      packet = cfg_packet(address_byte, data, bad_crc);
      for (int i = 39; i >= 0; i--)
        cfg_bits[frame].push_back(packet[i]);
    endfunction

    // data of the n-th packet queued for a frame
    function bit [15:0] cfg_data(int frame, int n);
      bit [15:0] data;
      for (int i = 0; i < 16; i++)
        data[15 - i] = cfg_bits[frame][40 * n + 16 + i];
      return data;
    endfunction

    // idle bits up to the given cycle of the VS lines
    function void add_idle_until(int frame, int cycle);
      while (cfg_bits[frame].size() < cycle - packet_start)
        cfg_bits[frame].push_back(1'b0);
    endfunction

    function bit [23:0] pixel_value(int frame, int line, int pixel);
      bit [31:0] h;
      h = mix(seed, frame, line, pixel);
      return h[23:0];
    endfunction

    function video_word word(int link, longint cycle);
      video_word w;
      video_segment segment;
      video_format format;
      longint position;
      longint in_frame;
      int bit_index;
      bit [31:0] noise;
      position = (link == 1) ? cycle - skew_b : cycle;
      segment = segments[0];
      for (int s = segments.size() - 1; s > 0; s--)
        if (segments[s].start <= position) begin
          segment = segments[s];
          break;
        end
      format = segment.format;
      w.mode_b = format.mode_b;
      w.line_words = format.active_cycles;
      noise = mix(seed ^ 32'h5A5A_0000, link, position[31:0], 7);
      w.rgb = noise[23:0];
      w.res = noise[31];
      w.hs = 0;
      w.vs = 0;
      w.de = 0;
      w.frame = -1;
      w.line = -1;
      w.active_line = -1;
      w.pixel = -1;
      w.x = -1;

      // link B idles in mode_b
      if (link == 1 && format.mode_b) begin
        w.rgb = '0;
        w.res = 0;
        w.de = busy_b(link, cycle);
        return w;
      end

      // The lead-in has one line start on link A and, if asked for, a few words of link B alone,
      // which the deskew FIFO must drop as stale.
      position = position - segment.start + segment.phase;
      if (position < 0) begin
        w.hs = (position >= -60 && position < -60 + format.sync_cycles);
        w.de = (link == 1 && position >= -110 &&
                position < -110 + (segment == segments[0] ? b_lead_words : segment.b_stray));
        return w;
      end

      w.frame = segment.first_frame + int'(position / format.frame_cycles());
      in_frame = position % format.frame_cycles();
      w.line = int'(in_frame / format.line_cycles);
      w.x = int'(in_frame % format.line_cycles);
      w.vs = (w.line < format.vs_lines);
      w.hs = (w.x < format.sync_cycles);
      if (w.line >= format.vs_lines && w.line < format.vs_lines + format.active_lines) begin
        w.active_line = w.line - format.vs_lines;
        if (w.x >= format.active_start && w.x < format.active_start + format.active_cycles) begin
          w.de = 1;
          w.pixel = format.mode_b ? (w.x - format.active_start) : 2 * (w.x - format.active_start) + link;
          w.rgb = pixel_value(w.frame, w.active_line, w.pixel);
        end
      end

      // configuration packets in the VS lines
      if (link == 0 && w.vs && !w.de) begin
        w.res = 0;
        bit_index = w.line * format.line_cycles + w.x - packet_start;
        if (bit_index >= 0 && cfg_bits.exists(w.frame) && bit_index < cfg_bits[w.frame].size())
          w.res = cfg_bits[w.frame][bit_index];
      end
      if (busy_b(link, cycle))
        w.de = 1;
      return w;
    endfunction

    // Link B's source keeps sending DE words in these link B cycles, outside its lines in mode_a and
    // in place of idle words in mode_b.
    function bit busy_b(int link, longint cycle);
      return link == 1 && cycle >= b_busy_from && cycle < b_busy_until;
    endfunction
  endclass

endpackage
