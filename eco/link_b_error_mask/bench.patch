--- a/tb/hazelnut_ldb_tb.sv
+++ b/tb/hazelnut_ldb_tb.sv
@@ -153,6 +153,10 @@
   realtime switch_margin = 1.0e6;
   string slowest_switch_note = "";
 
+  // flags held across a switch in the host's order
+  bit keep_flags = 0;
+  bit [3:0] kept_flags = '0;
+
   function automatic void fail(string message);
     $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test_name, message);
     $finish;
@@ -348,6 +352,10 @@
     if (board.dropped_writes > 0)
       err_rule[3] = ERR_FREE;
 
+    if (keep_flags && sts_err != kept_flags)
+      fail($sformatf("sts_err changed from %b to %b across a switch in the host's order", kept_flags,
+                     sts_err));
+
     for (int b = 0; b < 4; b++) begin
       if (err_last[b] && !sts_err[b] && rst_core_n && $realtime - core_reset_seen > 60.0)
         fail($sformatf("sts_err[%0d] fell without rst_core_n", b));
@@ -375,6 +383,12 @@
     end
   endfunction
 
+  // Link B is idle in mode_b, so its lock loss and lane range events set no flag there.
+  function automatic void expect_link_error(int link, realtime allowed);
+    if (link == 0 || !mode_b)
+      expect_error(link, allowed);
+  endfunction
+
   function automatic void expect_lock(int b, bit value, realtime allowed);
     lock_expect[b] = value;
     lock_from[b] = $realtime + allowed;
@@ -552,7 +566,7 @@
     longint from;
     from = link_cycle[link] + delay;
     fronts[link].break_clock_lane(from, words);
-    expect_error(link, (words + 80) * LINK_PERIOD);
+    expect_link_error(link, (words + 80) * LINK_PERIOD);
     while (link_cycle[link] < from)
       @(posedge clk_pll);
     expect_lock(link, 0, 12 * LINK_PERIOD);
@@ -561,10 +575,49 @@
     expect_lock(link, 1, 60 * LINK_PERIOD);
   endtask
 
+  // Link B's source stops in mode_b: its lanes stay low with clk_lb still running, and after a while
+  // clk_lb stops too. The link unlocks, and locks again once the source is back.
+  task automatic stop_link_b_source(int words, realtime stop);
+    longint from;
+    if (err_rule[1] != ERR_CLEAR)
+      fail("bench: sts_err[1] is not clear before link B's source stops");
+    from = link_cycle[1] + 8;
+    fronts[1].idle_lanes(from, words);
+    expect_link_error(1, (words + 80) * LINK_PERIOD);
+    while (link_cycle[1] < from + 40)
+      @(posedge clk_pll);
+    if (fronts[1].aligner.locked)
+      fail("bench: link B is still locked on idle lanes");
+    stop_link_clock(1, STOP_LOW, stop);
+    while (link_cycle[1] < from + words + 60)
+      @(posedge clk_pll);
+    if (!fronts[1].aligner.locked)
+      fail("bench: link B did not lock again after its source came back");
+  endtask
+
+  // Link B's source sends DE words while clk_la is stopped in the blanking. The deskew read side
+  // stands still, so the FIFO fills and the later writes find it full. In mode_a that sets
+  // sts_err[2] before clk_la runs again, and in mode_b it sets nothing.
+  task automatic fill_deskew_fifo();
+    realtime hold;
+    if (err_rule[2] != ERR_CLEAR)
+      fail("bench: sts_err[2] is not clear before the FIFO fills");
+
+    // twice the FIFO's entries, so that about half the writes find it full
+    hold = 2 * (DESKEW_DEPTH + 4) * LINK_PERIOD;
+    source.b_busy_from = link_cycle[1] + 8;
+    source.b_busy_until = source.b_busy_from + longint'(hold / LINK_PERIOD) - 8;
+    if (!mode_b)
+      expect_error(2, hold - 300.0);
+    stop_link_clock(0, STOP_LOW, hold);
+  endtask
+
   // Mode switch under traffic. The video changes format at the pin change, and its first frame
   // follows a short lead-in with one line start, because a frame start needs a line event with VS
-  // low before it.
-  task automatic switch_mode(bit to_mode_b, int stop_la);
+  // low before it. A switch in the host's order is made in the vertical blanking with both links
+  // running and link B locked. It leaves every flag as it was, and sts_lock[1] takes the new mode
+  // within 18 clk_pll cycles.
+  task automatic switch_mode(bit to_mode_b, int stop_la, bit host_order = 0);
     realtime changed;
     realtime bound;
     realtime taken;
@@ -582,6 +635,16 @@
       #(150.0 + rng.below(60));
     end
 
+    if (host_order) begin
+      if (stop_la != STOP_NONE || link_state[0] != LINK_RUNNING || link_state[1] != LINK_RUNNING ||
+          !rst_lb_n || !fronts[1].aligner.locked)
+        fail("bench: a switch in the host's order needs both links running and link B locked");
+      if (now_at().active_line >= 0)
+        fail("bench: a switch in the host's order must be made in the vertical blanking");
+      kept_flags = sts_err;
+      keep_flags = 1;
+    end
+
     format = to_mode_b ? format_b : format_a;
     phase = -160 - rng.below(140);
     changed = $realtime;
@@ -596,8 +659,12 @@
     board.core_reset(to_mode_b);
     board.core_held = 1;
     mode_b = to_mode_b;
-    err_rule[2] = ERR_FREE;
-    expect_lock(1, !to_mode_b, 16.0 * LINK_PERIOD + 20.0 * pll_period);
+    if (host_order) begin
+      expect_lock(1, !to_mode_b, 18.0 * pll_period + 1.0);
+    end else begin
+      err_rule[2] = ERR_FREE;
+      expect_lock(1, !to_mode_b, 16.0 * LINK_PERIOD + 20.0 * pll_period);
+    end
     output_state = OUT_UNCHECKED;
     #(4.0 * pll_period + 1.0);
     output_state = OUT_IDLE;
@@ -638,7 +705,8 @@
     board.last_req = '0;
     output_state = OUT_SETTLING;
     settle_until = $realtime + 4.0 * new_period;
-    expect_lock(1, !to_mode_b, 10.0 * pll_period);
+    if (!host_order)
+      expect_lock(1, !to_mode_b, 10.0 * pll_period);
 
     if (stop_la != STOP_NONE) begin
       #(50.0 + rng.below(100));
@@ -1138,15 +1206,50 @@
     wait_position(1, 3, 972);
     stop_link_clock(1, STOP_LOW, 120.0);
 
-    // clk_la in mode_b, in the blanking after a line, so that no line is cut
+    // link B writing into a stopped reader in mode_a
+    wait_position(1, 4, 100);
+    fill_deskew_fifo();
+
+    // Clear the flags with rst_core_n after frame 2's start burst, so that link B's events in mode_b
+    // start from clear ones.
+    wait_position(2, 0, 100);
+    while (board.burst_pending())
+      @(posedge clk_pll);
+    reset_core(800.0);
+
+    // To mode_b in the host's order. Link B runs on until sts_lock[1] has fallen, and its source
+    // stops only then. The flags are held up to the end of the first active line.
     wait_position(2, 0, 500);
-    switch_mode(1, STOP_NONE);
+    switch_mode(1, STOP_NONE, 1);
     frame = source.newest_first_frame();
+    while (sts_lock[1])
+      @(posedge clk_pll);
+    stop_link_b_source(400, 1000.0);
+    wait_position(frame, 1, 1340);
+    keep_flags = 0;
+
+    // link B writing into a stopped reader in mode_b
+    fill_deskew_fifo();
+
+    // rst_lb_n with clk_lb stopped, then idle words. Link B locks about 7 us after its reset.
+    wait_position(frame, 2, 100);
+    assert_link_reset(1);
+    stop_link_clock(1, STOP_LOW, 1000.0);
+    release_link_reset(1);
+
+    // clk_la in mode_b, in the blanking after a line, so that no line is cut
     wait_position(frame, 2, 1340);
     stop_link_clock(0, STOP_HIGH, 300.0);
     wait_position(frame, 3, 1340);
     stop_link_clock(0, STOP_LOW, 300.0);
-    wait_position(frame + 1, 0, 200);
+
+    // Back to mode_a in the host's order, more than 10 us after rst_lb_n, in the VFP line. The
+    // flags are held until two lines of the new video have passed the deskew FIFO.
+    wait_position(frame, 4, 200);
+    switch_mode(0, STOP_NONE, 1);
+    frame = source.newest_first_frame();
+    wait_position(frame, 3, 0);
+    keep_flags = 0;
   endtask
 
   // Forty switches at random points of the frame. Each new frame start is checked, and every fifth
--- a/tb/ldb_tb_front_end_pkg.sv
+++ b/tb/ldb_tb_front_end_pkg.sv
@@ -35,6 +35,10 @@
     longint break_from;
     longint break_until;
 
+    // link cycles in which the source sends nothing and every lane stays low
+    longint idle_from;
+    longint idle_until;
+
     // clock lane history for the loop measurement, indexed by edge modulo 64
     int code_history [64];
     int hysteresis_history [64];
@@ -75,6 +79,8 @@
       since_release = 0;
       break_from = -1;
       break_until = -1;
+      idle_from = -1;
+      idle_until = -1;
       current_cycle = 0;
       clock_lane = new();
       for (int l = 0; l < 4; l++)
@@ -143,6 +149,8 @@
         cached_word[slot] = link_word(w.rgb, w.hs, w.vs, w.de, w.res);
         if (cycle >= break_from && cycle < break_until)
           cached_word[slot][34:28] = ~CLOCK_PATTERN;
+        if (cycle >= idle_from && cycle < idle_until)
+          cached_word[slot] = '0;
       end
       return cached_word[slot];
     endfunction
@@ -188,11 +196,18 @@
       break_until = from + words;
     endfunction
 
+    // The source goes quiet for some words while the link clock keeps running.
+    function void idle_lanes(longint from, int words);
+      idle_from = from;
+      idle_until = from + words;
+    endfunction
+
     // Cycles in which the link delivers pixels. The aligner's valid flag trails the pins by a few
     // words, which is early enough at lock, and the cycles around a break are left out so that
     // the unlock is covered too.
     function bit delivering(longint cycle);
-      return aligner.valid && !(cycle >= break_from && cycle < break_until + 60);
+      return aligner.valid && !(cycle >= break_from && cycle < break_until + 60) &&
+             !(cycle >= idle_from && cycle < idle_until + 60);
     endfunction
 
     // Called 1 ns after each rising edge with the code now on the pins.
--- a/tb/ldb_tb_stimulus_pkg.sv
+++ b/tb/ldb_tb_stimulus_pkg.sv
@@ -99,6 +99,8 @@
     video_segment segments[$];
     int skew_b;
     int b_lead_words;
+    longint b_busy_from;
+    longint b_busy_until;
     bit [31:0] seed;
     bit cfg_bits[int][$];
     int packet_start;
@@ -107,6 +109,8 @@
       seed = run_seed;
       skew_b = 0;
       b_lead_words = 0;
+      b_busy_from = -1;
+      b_busy_until = -1;
       packet_start = 24;
     endfunction
 
@@ -202,6 +206,7 @@
       if (link == 1 && format.mode_b) begin
         w.rgb = '0;
         w.res = 0;
+        w.de = busy_b(link, cycle);
         return w;
       end
 
@@ -237,8 +242,16 @@
         if (bit_index >= 0 && cfg_bits.exists(w.frame) && bit_index < cfg_bits[w.frame].size())
           w.res = cfg_bits[w.frame][bit_index];
       end
+      if (busy_b(link, cycle))
+        w.de = 1;
       return w;
     endfunction
+
+    // Link B's source keeps sending DE words in these link B cycles, outside its lines in mode_a and
+    // in place of idle words in mode_b.
+    function bit busy_b(int link, longint cycle);
+      return link == 1 && cycle >= b_busy_from && cycle < b_busy_until;
+    endfunction
   endclass
 
 endpackage
