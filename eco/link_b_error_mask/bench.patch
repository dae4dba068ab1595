--- a/tb/hazelnut_ldb_tb.sv
+++ b/tb/hazelnut_ldb_tb.sv
@@ -375,6 +375,12 @@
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
@@ -552,7 +558,7 @@
     longint from;
     from = link_cycle[link] + delay;
     fronts[link].break_clock_lane(from, words);
-    expect_error(link, (words + 80) * LINK_PERIOD);
+    expect_link_error(link, (words + 80) * LINK_PERIOD);
     while (link_cycle[link] < from)
       @(posedge clk_pll);
     expect_lock(link, 0, 12 * LINK_PERIOD);
@@ -561,6 +567,43 @@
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
   // low before it.
@@ -1138,10 +1181,30 @@
     wait_position(1, 3, 972);
     stop_link_clock(1, STOP_LOW, 120.0);
 
-    // clk_la in mode_b, in the blanking after a line, so that no line is cut
+    // link B writing into a stopped reader in mode_a
+    wait_position(1, 4, 100);
+    fill_deskew_fifo();
+
+    // Clear the flags with rst_core_n after frame 2's start burst, so that link B's events in mode_b
+    // start from clear ones. The switch leaves sts_err[2] free, but nothing sets it across a switch
+    // in a VS line.
+    wait_position(2, 0, 100);
+    while (board.burst_pending())
+      @(posedge clk_pll);
+    reset_core(800.0);
     wait_position(2, 0, 500);
     switch_mode(1, STOP_NONE);
+    if (sts_err[2])
+      fail("bench: sts_err[2] was set across the switch, so the mode_b checks cannot start clear");
+    err_rule[2] = ERR_CLEAR;
     frame = source.newest_first_frame();
+
+    // link B's source stops after the switch, then writes into a stopped reader
+    stop_link_b_source(400, 1000.0);
+    wait_position(frame, 1, 1340);
+    fill_deskew_fifo();
+
+    // clk_la in mode_b, in the blanking after a line, so that no line is cut
     wait_position(frame, 2, 1340);
     stop_link_clock(0, STOP_HIGH, 300.0);
     wait_position(frame, 3, 1340);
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
