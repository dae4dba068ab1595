// LVDS front end and fine code checker for one link of the Hazelnut-LDB testbench
package ldb_tb_front_end_pkg;
  import ldb_model_pkg::*;
  import ldb_tb_stimulus_pkg::*;

  function automatic int ring(longint n);
    return int'(((n % 64) + 64) % 64);
  endfunction

  class front_end;
    int link;
    string name;
    video_source source;

    // lane phase in 1/32 of a sample: a fixed offset, a slow triangle per lane and a common wander
    int lane_offset [5];
    int wobble_amplitude [5];
    int wobble_period;
    longint spread_cycle[$];
    int spread_value[$];

    // Every bit edge moves edge_jitter (in 1/128 bit) early or late at random, or with
    // jitter_uniform by any amount up to edge_jitter either way.
    int edge_jitter;
    bit jitter_uniform;
    bit [31:0] jitter_seed;

    // codes after the last four rising edges, newest first, and the word driven after the last one
    bit [24:0] code_seen [4];
    bit [27:0] last_word [5];
    longint current_cycle;
    longint edge_count;
    int since_release;

    // pickers and aligner
    phase_picker clock_lane;
    phase_picker data_lane [4];
    link_aligner aligner;

    // link cycles in which the clock lane carries a wrong pattern, to make the link unlock
    longint break_from;
    longint break_until;

    // link cycles in which the source sends nothing and every lane stays low
    longint idle_from;
    longint idle_until;

    // clock lane history for the loop measurement, indexed by edge modulo 64
    int code_history [64];
    int hysteresis_history [64];
    int vote_history [64];
    int coarse_moves;
    int search_wraps;
    int slips_later;
    int slips_earlier;
    int loops_measured;
    int longest_loop;
    int shortest_loop;

    // last link cycle after the reset at which the clock lane's picked sample lay within
    // edge_jitter + 8 of a nominal bit edge, before the lock
    int last_near_edge;

    // Data lanes whose picker has escaped from an edge since its last load or reset, and the
    // words near the picked sample with no later vote that the loop took after the escape had
    // ended and before the next load. Such a word would step later if the escape went on.
    bit data_escaped [4];
    int data_escapes [4];
    int near_after_escape [4];

    longint cached_cycle [8];
    bit [34:0] cached_word [8];

    function new(int link_index, video_source video);
      link = link_index;
      name = (link_index == 0) ? "la_code" : "lb_code";
      source = video;
      for (int l = 0; l < 5; l++) begin
        lane_offset[l] = -16;
        wobble_amplitude[l] = 0;
        last_word[l] = '0;
      end
      wobble_period = 1000;
      edge_jitter = 0;
      jitter_uniform = 0;
      jitter_seed = 0;
      for (int i = 0; i < 4; i++)
        code_seen[i] = {5{5'd16}};
      for (int i = 0; i < 8; i++) begin
        cached_cycle[i] = -1000;
        cached_word[i] = '0;
      end
      for (int i = 0; i < 64; i++) begin
        code_history[i] = 16;
        hysteresis_history[i] = 0;
        vote_history[i] = 0;
      end
      edge_count = 0;
      since_release = 0;
      break_from = -1;
      break_until = -1;
      idle_from = -1;
      idle_until = -1;
      current_cycle = 0;
      clock_lane = new();
      for (int l = 0; l < 4; l++)
        data_lane[l] = new();
      aligner = new();
      coarse_moves = 0;
      search_wraps = 0;
      slips_later = 0;
      slips_earlier = 0;
      loops_measured = 0;
      longest_loop = 0;
      shortest_loop = 1000;
      last_near_edge = 0;
      for (int l = 0; l < 4; l++) begin
        data_escaped[l] = 0;
        data_escapes[l] = 0;
        near_after_escape[l] = 0;
      end
    endfunction

    function void add_spread_point(longint cycle, int value);
      spread_cycle.push_back(cycle);
      spread_value.push_back(value);
    endfunction

    // keep the spread at its value from this cycle on
    function void hold_spread(longint cycle);
      int value;
      value = spread(cycle);
      while (spread_cycle.size() > 0 && spread_cycle[spread_cycle.size() - 1] >= cycle) begin
        void'(spread_cycle.pop_back());
        void'(spread_value.pop_back());
      end
      add_spread_point(cycle, value);
    endfunction

    function int spread(longint cycle);
      longint span;
      if (spread_cycle.size() == 0)
        return 0;
      if (cycle <= spread_cycle[0])
        return spread_value[0];
      for (int i = 1; i < spread_cycle.size(); i++)
        if (cycle < spread_cycle[i]) begin
          span = spread_cycle[i] - spread_cycle[i - 1];
          return spread_value[i - 1] +
                 int'((spread_value[i] - spread_value[i - 1]) * (cycle - spread_cycle[i - 1]) / span);
        end
      return spread_value[spread_value.size() - 1];
    endfunction

    function int lane_phase(int lane, longint cycle);
      int position;
      int half;
      int wobble;
      half = wobble_period / 2;
      position = int'((cycle + lane * wobble_period / 5) % wobble_period);
      if (position < half)
        wobble = wobble_amplitude[lane] * (2 * position - half) / half;
      else
        wobble = wobble_amplitude[lane] * (3 * half - 2 * position) / half;
      return lane_offset[lane] + wobble + spread(cycle);
    endfunction

    // Shift of the edge ahead of a lane's bit, by the bit's number from the link's first word. It
    // depends on nothing else, so every word that samples near the edge sees it in one place.
    function int edge_shift(int lane, longint bit_number);
      bit [31:0] h;
      h = mix(jitter_seed, 8 * link + lane, bit_number[31:0], bit_number[63:32]);
      if (jitter_uniform)
        return int'(h % (2 * edge_jitter + 1)) - edge_jitter;
      return h[16] ? edge_jitter : -edge_jitter;
    endfunction

    function bit [34:0] transmitted(longint cycle);
      int slot;
      video_word w;
      slot = int'(cycle & 7);
      if (cached_cycle[slot] != cycle) begin
        w = source.word(link, cycle);
        cached_cycle[slot] = cycle;
        cached_word[slot] = link_word(w.rgb, w.hs, w.vs, w.de, w.res);
        if (cycle >= break_from && cycle < break_until)
          cached_word[slot][34:28] = ~CLOCK_PATTERN;
        if (cycle >= idle_from && cycle < idle_until)
          cached_word[slot] = '0;
      end
      return cached_word[slot];
    endfunction

    // Samples of the word at this cycle, taken with the code driven after the edge three back.
    // A word is 896 steps of 1/32 sample, so the lane's bits of the words two either side are
    // enough for any phase the bench uses. Bit k of lane_bits starts at step 128 * (k - 14) of the
    // word, moved by its edge's jitter.
    function bit [139:0] samples(longint cycle);
      bit [139:0] all;
      bit [34:0] around [5];
      bit [34:0] lane_bits;
      int base;
      int k;
      int position;
      longint first_bit;
      current_cycle = cycle;
      for (int w = 0; w < 5; w++)
        around[w] = transmitted(cycle - 2 + w);
      for (int l = 0; l < 5; l++) begin
        for (int w = 0; w < 5; w++)
          lane_bits[7 * w +: 7] = around[w][7 * l +: 7];
        base = int'(code_seen[3][5 * l +: 5]) + lane_phase(l, cycle);
        first_bit = 7 * (cycle - 2);
        for (int s = 0; s < 28; s++) begin
          position = 32 * s + base;
          k = (position >>> 7) + 14;
          if (edge_jitter != 0) begin
            if (position < 128 * (k - 14) + edge_shift(l, first_bit + k))
              k--;
            else if (position >= 128 * (k - 13) + edge_shift(l, first_bit + k + 1))
              k++;
          end
          if (k < 0 || k > 34)
            $fatal(1, "lane phase out of the bench's range");
          all[28 * l + s] = lane_bits[k];
        end
        last_word[l] = all[28 * l +: 28];
      end
      return all;
    endfunction

    function void reset_models();
      clock_lane.reset();
      for (int l = 0; l < 4; l++)
        data_lane[l].reset();
      aligner.reset();
    endfunction

    // The clock pattern is broken for a number of words from this cycle on. The link unlocks, and
    // the aligner loads the data lanes again when it locks.
    function void break_clock_lane(longint from, int words);
      break_from = from;
      break_until = from + words;
    endfunction

    // The source goes quiet for some words while the link clock keeps running.
    function void idle_lanes(longint from, int words);
      idle_from = from;
      idle_until = from + words;
    endfunction

    // Cycles in which the link delivers pixels. The aligner's valid flag trails the pins by a few
    // words, which is early enough at lock, and the cycles around a break are left out so that
    // the unlock is covered too.
    function bit delivering(longint cycle);
      return aligner.valid && !(cycle >= break_from && cycle < break_until + 60) &&
             !(cycle >= idle_from && cycle < idle_until + 60);
    endfunction

    // Called 1 ns after each rising edge with the code now on the pins.
    function string after_rise(bit [24:0] code, bit in_reset);
      for (int i = 3; i > 0; i--)
        code_seen[i] = code_seen[i - 1];
      code_seen[0] = code;
      edge_count++;
      if (in_reset) begin
        since_release = 0;
        last_near_edge = 0;
        for (int l = 0; l < 4; l++) begin
          data_escaped[l] = 0;
          data_escapes[l] = 0;
          near_after_escape[l] = 0;
        end
        reset_models();
      end else if (since_release < 2) begin
        since_release++;
      end else begin
        since_release++;
        step_models();
      end
      return compare(code);
    endfunction

    function void step_models();
      int clock_sp;
      int clock_code;
      int old_sp;
      phase_picker lanes [5];
      bit load;
      clock_sp = clock_lane.sp;
      clock_code = clock_lane.code;
      old_sp = clock_lane.sp;

      // aligner, from the pickers' outputs before this edge, counting later slips that wrap the
      // search candidate from 6 to 0
      for (int l = 0; l < 4; l++)
        lanes[l] = data_lane[l];
      lanes[4] = clock_lane;
      if (!aligner.locked && aligner.streak != 0 && aligner.candidate == 6 && clock_lane.slip_later)
        search_wraps++;
      load = aligner.step(lanes);

      // clock lane
      clock_lane.step(last_word[4], 0, 0, 0);
      if (clock_lane.coarse_moved) begin
        coarse_moves++;
        if (old_sp == 27 && clock_lane.sp == 24)
          slips_later++;
        if (old_sp == 0 && clock_lane.sp == 3)
          slips_earlier++;
      end
      vote_history[ring(edge_count - 2)] = clock_lane.last_vote;
      hysteresis_history[ring(edge_count)] = clock_lane.hysteresis;
      if (!aligner.locked && edge_distance() <= edge_jitter + 8)
        last_near_edge = since_release;

      // data lanes, loaded with the clock lane's select and code at lock
      for (int l = 0; l < 4; l++) begin
        if (!load && data_lane[l].hold_off == 0 && data_escaped[l] && !data_lane[l].escape &&
            data_lane[l].near_q && !data_lane[l].straddle_q && data_lane[l].vote_q <= 0)
          near_after_escape[l]++;
        data_lane[l].step(last_word[l], load, clock_sp, clock_code);
        if (data_lane[l].escape && !data_escaped[l])
          data_escapes[l]++;
        data_escaped[l] = !load && (data_escaped[l] || data_lane[l].escape);
      end
    endfunction

    // Distance in 1/128 bit from the clock lane's picked sample to the nearest bit edge without
    // jitter. Bit edges lie where the sample position plus the lane phase is a whole bit.
    function int edge_distance();
      int position;
      position = 32 * clock_lane.sp + clock_lane.code + lane_phase(4, current_cycle);
      position = ((position % 128) + 128) % 128;
      return (position < 64) ? position : 128 - position;
    endfunction

    function string compare(bit [24:0] code);
      string message;

      // clock lane
      if (code[24:20] != clock_lane.code[4:0])
        return $sformatf("%s lane 4 is %0d after edge %0d, expected %0d", name, code[24:20],
                         edge_count, clock_lane.code);
      measure_loop(code[24:20]);

      // data lanes
      for (int l = 0; l < 4; l++)
        if (code[5 * l +: 5] != data_lane[l].code[4:0]) begin
          message = $sformatf("%s data lanes are %0d %0d %0d %0d after edge %0d, expected %0d %0d %0d %0d",
                              name, code[4:0], code[9:5], code[14:10], code[19:15], edge_count,
                              data_lane[0].code, data_lane[1].code, data_lane[2].code,
                              data_lane[3].code);
          if (aligner.lock_count == 0)
            message = {message, " (before the first lock)"};
          return message;
        end
      return "";
    endfunction

    // Vote-to-select loop from the pins: from the word whose vote completes the hysteresis count at
    // a saturated code to the edge after which the code shows the recentre.
    function void measure_loop(int code);
      int previous;
      int direction;
      longint start;
      int needed;
      int count;
      longint pushing;
      previous = code_history[ring(edge_count - 1)];
      code_history[ring(edge_count)] = code;
      if (since_release < 3 || code != 16 || (previous != 31 && previous != 0))
        return;
      direction = (previous == 31) ? 1 : -1;
      start = edge_count - 1;
      while (start > edge_count - 60 && code_history[ring(start - 1)] == previous)
        start--;
      if (start <= edge_count - 60)
        return;
      needed = 4 - direction * hysteresis_history[ring(start)];
      count = 0;
      pushing = -1;
      for (longint n = start + 3; n < edge_count; n++)
        if (vote_history[ring(n)] == direction && pushing < 0) begin
          count++;
          if (count == needed)
            pushing = n;
        end
      if (pushing < 0)
        return;
      loops_measured++;
      if (edge_count - pushing > longest_loop)
        longest_loop = int'(edge_count - pushing);
      if (edge_count - pushing < shortest_loop)
        shortest_loop = int'(edge_count - pushing);
    endfunction
  endclass

endpackage
