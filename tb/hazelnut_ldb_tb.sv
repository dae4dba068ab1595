// Self-checking top-level testbench of Hazelnut-LDB
module hazelnut_ldb_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ldb_model_pkg::*;
  import ldb_tb_stimulus_pkg::*;
  import ldb_tb_front_end_pkg::*;
  import ldb_tb_scoreboard_pkg::*;

  localparam real LINK_PERIOD = 13.468;
  localparam real TEST_PERIOD = 40.0;

  // Link cycles before the first frame. The lead-in line start must come after both links have
  // locked, 512 words after their reset, and after link B's stray words.
  localparam longint LEAD_IN = 760;

  localparam int LINK_RUNNING = 0;
  localparam int LINK_HELD_HIGH = 1;
  localparam int LINK_HELD_LOW = 2;
  localparam int STOP_NONE = 0;
  localparam int STOP_HIGH = 1;
  localparam int STOP_LOW = 2;

  localparam int CORE_PLL = 0;
  localparam int CORE_LA = 1;
  localparam int CORE_NONE = 2;

  localparam int OUT_IDLE = 0;
  localparam int OUT_SETTLING = 1;
  localparam int OUT_RUNNING = 2;
  localparam int OUT_UNCHECKED = 3;

  localparam int ERR_CLEAR = 0;
  localparam int ERR_SET = 1;
  localparam int ERR_FREE = 2;

  // DUT ports
  logic         clk_la;
  logic [139:0] la_smp;
  logic [24:0]  la_code;
  logic         clk_lb;
  logic [139:0] lb_smp;
  logic [24:0]  lb_code;
  logic         clk_pll = 0;
  logic [31:0]  ppi_data;
  logic [3:0]   ppi_req;
  logic [3:0]   ppi_lane_en;
  logic         ppi_clk_req;
  logic         ppi_ready = 0;
  logic         rst_la_n = 0;
  logic         rst_lb_n = 0;
  logic         rst_core_n = 0;
  logic         mode_sel = 0;
  logic [1:0]   sts_lock;
  logic [3:0]   sts_err;
  logic         clk_tst = 0;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  hazelnut_ldb dut (
    .clk_la      (clk_la),
    .la_smp      (la_smp),
    .la_code     (la_code),
    .clk_lb      (clk_lb),
    .lb_smp      (lb_smp),
    .lb_code     (lb_code),
    .clk_pll     (clk_pll),
    .ppi_data    (ppi_data),
    .ppi_req     (ppi_req),
    .ppi_lane_en (ppi_lane_en),
    .ppi_clk_req (ppi_clk_req),
    .ppi_ready   (ppi_ready),
    .rst_la_n    (rst_la_n),
    .rst_lb_n    (rst_lb_n),
    .rst_core_n  (rst_core_n),
    .mode_sel    (mode_sel),
    .sts_lock    (sts_lock),
    .sts_err     (sts_err),
    .clk_tst     (clk_tst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // run settings
  string test_name = "workload_a";
  int seed = 1;
  real pll_period = 8.333;
  random_numbers rng;
  video_source source;
  video_format format_a;
  video_format format_b;
  front_end fronts [2];
  scoreboard board;
  bit checking = 0;
  bit verbose = 0;
  bit mode_b = 0;
  realtime watchdog_ns = 1.0e6;

  // link clocks and samples
  logic link_clock [2] = '{0, 0};
  logic [139:0] link_samples [2] = '{'0, '0};
  longint link_cycle [2] = '{0, 0};
  int link_state [2] = '{LINK_RUNNING, LINK_RUNNING};
  int stop_request [2] = '{STOP_NONE, STOP_NONE};
  realtime link_start [2] = '{5.0, 9.0};
  realtime last_rise [2] = '{0.0, 0.0};
  realtime last_transition [2] = '{0.0, 0.0};
  real drift_depth [2] = '{0.002, 0.002};
  int drift_cycles [2] = '{200, 260};
  bit test_clock_on = 0;
  realtime pll_rise = 0;

  assign clk_la = link_clock[0];
  assign clk_lb = link_clock[1];
  assign la_smp = link_samples[0];
  assign lb_smp = link_samples[1];

  // D-PHY side
  int core_clock = CORE_PLL;
  bit ready_idle = 0;
  int ready_startup = 6;
  real stall_rate = 0.0;
  int stall_left = 0;
  int ready_count = 0;
  realtime ready_low_from = -1.0;
  realtime ready_low_until = -1.0;
  bit ready_held = 0;
  bit ready_toggles = 0;
  int output_state = OUT_IDLE;
  realtime settle_until = 0;
  bit video_on = 1;
  realtime video_settle_until = 0;

  // status expectations
  bit lock_expect [2] = '{0, 0};
  realtime lock_from [2] = '{0.0, 0.0};
  int err_rule [4] = '{ERR_CLEAR, ERR_CLEAR, ERR_CLEAR, ERR_CLEAR};
  realtime err_deadline [4] = '{0.0, 0.0, 0.0, 0.0};
  bit [3:0] err_last = '0;
  bit [1:0] lock_seen = '0;
  realtime core_reset_seen = 0;
  int bad_packets_seen = 0;
  int buffer_errors_seen = 0;

  // mode switches
  realtime clk_req_rise = -1.0;
  int switches [2] = '{0, 0};
  realtime switch_margin = 1.0e6;
  string slowest_switch_note = "";

  function automatic void fail(string message);
    $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, test_name, message);
    $finish;
  endfunction

  function automatic bit link_in_reset(int link);
    return (link == 0) ? !rst_la_n : !rst_lb_n;
  endfunction

  // A slow triangle on the half period, so that the links drift against each other and clk_pll
  // while keeping the same mean period.
  function automatic real half_period(int link);
    longint position;
    longint half;
    real shape;
    half = drift_cycles[link] / 2;
    position = link_cycle[link] % drift_cycles[link];
    if (position < half)
      shape = real'(2 * position - half) / real'(half);
    else
      shape = real'(3 * half - 2 * position) / real'(half);
    return LINK_PERIOD / 2.0 * (1.0 + drift_depth[link] * shape);
  endfunction

  // link clock, front end samples and the code check
  task automatic run_link(int link);
    real high;
    real low;
    video_word w;
    bit valid;
    string message;
    #(link_start[link]);
    forever begin
      high = half_period(link);
      low = LINK_PERIOD - high;
      link_cycle[link]++;
      if (link_state[link] == LINK_RUNNING) begin
        link_clock[link] = 1;
        last_rise[link] = $realtime;
        last_transition[link] = $realtime;
        #1;
        message = fronts[link].after_rise(link == 0 ? la_code : lb_code, link_in_reset(link));
        if (message != "")
          fail(message);
        #4.4;
        link_samples[link] = fronts[link].samples(link_cycle[link]);
        w = source.word(link, link_cycle[link]);
        valid = !link_in_reset(link) && fronts[link].delivering(link_cycle[link]);
        if (link == 0) begin
          board.link_a_word(w, valid);
          board.link_a_edge_done();
        end else begin
          board.link_b_word(w, valid);
        end
        if (stop_request[link] == STOP_HIGH)
          link_state[link] = LINK_HELD_HIGH;
        #(high - 5.4);
      end else begin
        #(high);
      end
      if (link_state[link] == LINK_RUNNING ||
          (link_state[link] == LINK_HELD_HIGH && stop_request[link] == STOP_NONE)) begin
        link_clock[link] = 0;
        last_transition[link] = $realtime;
        link_state[link] = (stop_request[link] == STOP_LOW) ? LINK_HELD_LOW : LINK_RUNNING;
      end
      #(low);
      if (link_state[link] == LINK_HELD_LOW && stop_request[link] == STOP_NONE)
        link_state[link] = LINK_RUNNING;
    end
  endtask

  task automatic run_pll();
    #3.1;
    forever begin
      clk_pll = 1;
      pll_rise = $realtime;
      #(pll_period / 2.0);
      clk_pll = 0;
      #(pll_period / 2.0);
    end
  endtask

  task automatic run_test_clock();
    #7.0;
    forever begin
      clk_tst = test_clock_on;
      #(TEST_PERIOD / 2.0);
      clk_tst = 0;
      #(TEST_PERIOD / 2.0);
    end
  endtask

  // PPI ready for the next edge: a start-up delay after the first request of a burst, then
  // optional short stalls, often on the last cycle of a burst, a stretch of every other cycle and a
  // forced window (mode_a only).
  task automatic drive_ready();
    if (ppi_req == 0) begin
      ready_count = 0;
      stall_left = 0;
      ppi_ready = ready_idle && !ready_held;
      return;
    end
    ready_count++;
    if (ready_held)
      ppi_ready = 0;
    else if (ready_count <= ready_startup && !ready_idle)
      ppi_ready = 0;
    else if (!mode_b && $realtime >= ready_low_from && $realtime < ready_low_until)
      ppi_ready = 0;
    else if (stall_left > 0) begin
      stall_left--;
      ppi_ready = 0;
    end else if (!mode_b && stall_rate > 0.0 && rng.uniform() < stall_rate) begin
      stall_left = rng.below(4);
      ppi_ready = 0;
    end else if (!mode_b && stall_rate > 0.0 && board.bytes_left() <= 4 && rng.uniform() < 0.5) begin
      ppi_ready = 0;
    end else if (!mode_b && ready_toggles && ready_count >= 200 && ready_count < 300 && ready_count % 2 == 0) begin
      ppi_ready = 0;
    end else
      ppi_ready = 1;
  endtask

  // The model takes the first frame start a few cycles before the core does, so between the two
  // either value is allowed. Once a burst has been seen the lanes must be on.
  task automatic check_lane_enable(bit [3:0] lanes);
    if (!board.models[0].started) begin
      if (ppi_lane_en != 0)
        fail($sformatf("ppi_lane_en is %b before the first frame start", ppi_lane_en));
    end else if (board.burst_seen) begin
      if (ppi_lane_en != lanes)
        fail($sformatf("ppi_lane_en is %b, expected %b", ppi_lane_en, lanes));
    end else if (ppi_lane_en != 0 && ppi_lane_en != lanes) begin
      fail($sformatf("ppi_lane_en is %b at the first frame start, expected 0000 or %b", ppi_lane_en,
                     lanes));
    end
  endtask

  task automatic check_outputs();
    bit [3:0] lanes;
    lanes = mode_b ? 4'b0111 : 4'b1111;
    case (output_state)
      OUT_UNCHECKED: begin
      end
      OUT_IDLE: begin
        if (ppi_req != 0 || ppi_lane_en != 0 || ppi_clk_req)
          fail($sformatf("core in reset, yet ppi_req %b ppi_lane_en %b ppi_clk_req %b", ppi_req,
                         ppi_lane_en, ppi_clk_req));
      end
      OUT_SETTLING: begin
        if (ppi_req != 0)
          fail($sformatf("ppi_req %b before the core has settled", ppi_req));
        check_lane_enable(lanes);
        if ($realtime > settle_until)
          output_state = OUT_RUNNING;
      end
      default: begin
        check_lane_enable(lanes);
        if (board.models[0].shadow[REG_CTRL][0] != video_on) begin
          video_on = board.models[0].shadow[REG_CTRL][0];
          video_settle_until = $realtime + 1000.0;
        end
        if (ppi_clk_req != video_on && $realtime > video_settle_until)
          fail($sformatf("ppi_clk_req is %b with video %s", ppi_clk_req, video_on ? "enabled" : "disabled"));
      end
    endcase
  endtask

  task automatic core_tick();
    string message;
    message = board.tick(ppi_ready, ppi_req, ppi_data, $realtime);
    if (message != "")
      fail(message);
    check_outputs();
    drive_ready();
  endtask

  // sts_lock and sts_err on clk_pll
  task automatic status_tick();
    int buffer_errors;

    // errors the traffic has caused so far
    if (board.bad_packets > bad_packets_seen) begin
      bad_packets_seen = board.bad_packets;
      expect_error(3, 3000.0);
    end
    buffer_errors = board.models[0].overruns + board.models[0].lost_events;
    if (buffer_errors > buffer_errors_seen) begin
      buffer_errors_seen = buffer_errors;
      expect_error(3, 3000.0);
    end
    if (board.dropped_writes > 0)
      err_rule[3] = ERR_FREE;

    for (int b = 0; b < 4; b++) begin
      if (err_last[b] && !sts_err[b] && rst_core_n && $realtime - core_reset_seen > 60.0)
        fail($sformatf("sts_err[%0d] fell without rst_core_n", b));
      if (err_rule[b] == ERR_CLEAR && sts_err[b] && rst_core_n)
        fail($sformatf("sts_err[%0d] is set with no cause", b));
      if (err_rule[b] == ERR_SET && !sts_err[b] && $realtime > err_deadline[b])
        fail($sformatf("sts_err[%0d] is still clear", b));
      if (!rst_core_n && $realtime - core_reset_seen > 3.0 * pll_period && sts_err[b])
        fail($sformatf("sts_err[%0d] is set during rst_core_n", b));
    end
    if (verbose && (sts_err != err_last || sts_lock != lock_seen))
      $display("%0.1f ns: sts_lock %b sts_err %b", $realtime, sts_lock, sts_err);
    lock_seen = sts_lock;
    err_last = sts_err;

    for (int b = 0; b < 2; b++)
      if ($realtime >= lock_from[b] && sts_lock[b] !== lock_expect[b])
        fail($sformatf("sts_lock[%0d] is %b, expected %b", b, sts_lock[b], lock_expect[b]));
  endtask

  function automatic void expect_error(int b, realtime allowed);
    if (err_rule[b] == ERR_CLEAR) begin
      err_rule[b] = ERR_SET;
      err_deadline[b] = $realtime + allowed;
    end
  endfunction

  function automatic void expect_lock(int b, bit value, realtime allowed);
    lock_expect[b] = value;
    lock_from[b] = $realtime + allowed;
  endfunction

  always @(posedge clk_pll) begin
    #1;
    if (checking) begin
      if (core_clock == CORE_PLL)
        core_tick();
      else if (core_clock == CORE_NONE)
        check_outputs();
      status_tick();
    end
  end

  always @(posedge clk_la) begin
    #1;
    if (checking) begin
      if (core_clock == CORE_LA)
        core_tick();
      else if (core_clock == CORE_NONE)
        check_outputs();
    end
  end

  always @(posedge ppi_clk_req)
    clk_req_rise = $realtime;

  // Outputs are registered, so they change only on their clock's rising edge or at a reset.
  always @(sts_lock or sts_err)
    if (checking && rst_core_n && $realtime != pll_rise)
      fail($sformatf("sts_lock or sts_err changed off a clk_pll edge, to %b %b", sts_lock, sts_err));

  always @(ppi_data or ppi_req or ppi_lane_en or ppi_clk_req)
    if (checking && rst_core_n && core_clock != CORE_NONE &&
        $realtime != (core_clock == CORE_LA ? last_rise[0] : pll_rise))
      fail("a PPI output changed off a core clock edge");

  always @(la_code)
    if (checking && rst_la_n && $realtime != last_rise[0])
      fail("la_code changed off a clk_la edge");

  always @(lb_code)
    if (checking && rst_lb_n && $realtime != last_rise[1])
      fail("lb_code changed off a clk_lb edge");

  always @(ppi_req or ppi_lane_en or ppi_clk_req)
    if (verbose)
      $display("%0.1f ns: ppi_req %b ppi_lane_en %b ppi_clk_req %b", $realtime, ppi_req, ppi_lane_en,
               ppi_clk_req);

  // watchdog
  initial begin
    #10;
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
  end

  // position of link A in its video, as frame, line and cycle
  function automatic bit reached(int frame, int line, int x);
    video_word w;
    w = source.word(0, link_cycle[0]);
    if (w.frame != frame)
      return w.frame > frame;
    if (w.line != line)
      return w.line > line;
    return w.x >= x;
  endfunction

  task automatic wait_position(int frame, int line, int x);
    while (!reached(frame, line, x))
      @(posedge clk_pll);
  endtask

  function automatic video_word now_at();
    return source.word(0, link_cycle[0]);
  endfunction

  task automatic wait_link_edges(int link, int count);
    repeat (count) begin
      if (link == 0)
        @(negedge clk_la);
      else
        @(negedge clk_lb);
    end
  endtask

  // Link reset alone. It is released 2 ns after a falling edge of its clock.
  task automatic assert_link_reset(int link);
    if (link == 0) begin
      rst_la_n = 0;
      board.link_a_reset();

      // with the deskew read side in reset, link B may fill the FIFO
      if (!mode_b)
        err_rule[2] = ERR_FREE;
    end else begin
      rst_lb_n = 0;
    end
    expect_lock(link, 0, 10.0 * pll_period);
  endtask

  task automatic release_link_reset(int link);
    wait_link_edges(link, 1);
    #2;
    if (link == 0)
      rst_la_n = 1;
    else
      rst_lb_n = 1;
    expect_lock(link, link == 1 && mode_b ? 0 : 1, (SEARCH_WAIT + 120) * LINK_PERIOD);
  endtask

  // rst_core_n alone. The burst in flight is cut, and output restarts at the next frame start.
  task automatic reset_core(realtime hold);
    string message;
    rst_core_n = 0;
    core_reset_seen = $realtime;
    message = board.abandon_burst();
    if (message != "")
      fail(message);
    board.core_reset(mode_b);
    board.core_held = 1;
    output_state = OUT_IDLE;
    expect_lock(0, 0, 3.0 * pll_period);
    expect_lock(1, 0, 3.0 * pll_period);
    for (int b = 0; b < 4; b++)
      err_rule[b] = ERR_CLEAR;
    #1;
    if (ppi_req != 0 || ppi_lane_en != 0 || ppi_clk_req)
      fail("PPI outputs did not fall at once with rst_core_n");
    #(hold);
    @(posedge clk_pll);
    #(pll_period / 2.0);
    rst_core_n = 1;
    core_reset_seen = $realtime;
    board.core_held = 0;
    output_state = OUT_SETTLING;
    settle_until = $realtime + 6.0 * pll_period;
    expect_lock(0, 1, 12.0 * pll_period);
    expect_lock(1, 1, 12.0 * pll_period);
  endtask

  // Stop a link clock high or low, and start it again. sts_lock falls within ten clk_pll cycles.
  // In mode_b the core clock stops with clk_la and takes a few clk_la cycles to reopen after it,
  // so the transmitter holds ppi_ready low across that time to avoid counting edges the core never
  // saw.
  task automatic stop_link_clock(int link, int level, realtime hold);
    bit core_too;
    core_too = (link == 0 && mode_b);
    if (core_too) begin
      ready_held = 1;
      wait_link_edges(0, 2);
    end
    stop_request[link] = level;
    wait (link_state[link] != LINK_RUNNING);
    lock_expect[link] = 0;
    lock_from[link] = last_transition[link] + 10.0 * pll_period;
    #(hold);
    stop_request[link] = STOP_NONE;
    wait (link_state[link] == LINK_RUNNING);
    if (link == 0)
      @(posedge clk_la);
    else
      @(posedge clk_lb);
    expect_lock(link, link == 1 && mode_b ? 0 : 1, 2.0 * LINK_PERIOD + 10.0 * pll_period);
    if (core_too) begin
      wait_link_edges(0, 10);
      ready_held = 0;
    end
  endtask

  // Break link's clock pattern for some words: the link unlocks, sets its error flag and locks again.
  task automatic break_lock(int link, int words, int delay = 10);
    longint from;
    from = link_cycle[link] + delay;
    fronts[link].break_clock_lane(from, words);
    expect_error(link, (words + 80) * LINK_PERIOD);
    while (link_cycle[link] < from)
      @(posedge clk_pll);
    expect_lock(link, 0, 12 * LINK_PERIOD);
    while (link_cycle[link] < from + words)
      @(posedge clk_pll);
    expect_lock(link, 1, 60 * LINK_PERIOD);
  endtask

  // Mode switch under traffic. The video changes format at the pin change, and its first frame
  // follows a short lead-in with one line start, because a frame start needs a line event with VS
  // low before it.
  task automatic switch_mode(bit to_mode_b, int stop_la);
    realtime changed;
    realtime bound;
    realtime taken;
    realtime new_period;
    video_format format;
    string message;
    longint phase;

    // a stopped clk_la must be seen as dead before the pin changes
    if (stop_la != STOP_NONE) begin
      stop_request[0] = stop_la;
      wait (link_state[0] != LINK_RUNNING);
      lock_expect[0] = 0;
      lock_from[0] = last_transition[0] + 10.0 * pll_period;
      #(150.0 + rng.below(60));
    end

    format = to_mode_b ? format_b : format_a;
    phase = -160 - rng.below(140);
    changed = $realtime;
    mode_sel = to_mode_b;
    source.switch_format(link_cycle[0] + 1, format, phase);

    // the old burst is lost, and nothing may be sent until the core is out of reset
    message = board.abandon_burst();
    if (message != "")
      fail(message);
    core_clock = CORE_NONE;
    board.core_reset(to_mode_b);
    board.core_held = 1;
    mode_b = to_mode_b;
    err_rule[2] = ERR_FREE;
    expect_lock(1, !to_mode_b, 16.0 * LINK_PERIOD + 20.0 * pll_period);
    output_state = OUT_UNCHECKED;
    #(4.0 * pll_period + 1.0);
    output_state = OUT_IDLE;

    // the switch completes within 16 cycles of the slower clock, or of clk_pll with clk_la stopped
    new_period = to_mode_b ? LINK_PERIOD : pll_period;
    bound = (stop_la != STOP_NONE ? 16.0 * pll_period : 16.0 * LINK_PERIOD) + 5.0 * pll_period +
            4.0 * new_period;
    clk_req_rise = -1.0;
    fork
      begin
        fork
          wait (clk_req_rise >= 0.0);
          #(bound + 200.0);
        join_any
        disable fork;
      end
    join
    if (clk_req_rise < 0.0)
      fail($sformatf("ppi_clk_req did not return within %0.1f ns of the switch to %s", bound + 200.0,
                     to_mode_b ? "mode_b" : "mode_a"));
    taken = clk_req_rise - changed;
    if (taken > bound)
      fail($sformatf("the switch to %s took %0.1f ns to ppi_clk_req, more than %0.1f ns",
                     to_mode_b ? "mode_b" : "mode_a", taken, bound));
    if (to_mode_b && clk_req_rise != last_rise[0])
      fail("ppi_clk_req rose off a clk_la edge after the switch to mode_b");
    if (!to_mode_b && clk_req_rise != pll_rise)
      fail("ppi_clk_req rose off a clk_pll edge after the switch to mode_a");
    if (bound - taken < switch_margin) begin
      switch_margin = bound - taken;
      slowest_switch_note = $sformatf("%0.1f ns against %0.1f ns", taken, bound);
    end
    switches[to_mode_b]++;

    board.core_held = 0;
    core_clock = to_mode_b ? CORE_LA : CORE_PLL;
    board.last_req = '0;
    output_state = OUT_SETTLING;
    settle_until = $realtime + 4.0 * new_period;
    expect_lock(1, !to_mode_b, 10.0 * pll_period);

    if (stop_la != STOP_NONE) begin
      #(50.0 + rng.below(100));
      stop_request[0] = STOP_NONE;
      wait (link_state[0] == LINK_RUNNING);
      @(posedge clk_la);
      expect_lock(0, 1, 2.0 * LINK_PERIOD + 10.0 * pll_period);
    end
  endtask

  function automatic bit [15:0] random_data();
    bit [31:0] value;
    value = rng.next();
    return value[15:0];
  endfunction

  // Configuration packets for a frame's VS lines, sent back to back.
  function automatic void write_register(int frame, int address, bit [15:0] data);
    source.add_packet(frame, address, data, 0);
  endfunction

  // end of run: let the last burst finish and print the results
  task automatic finish_run();
    realtime limit;
    limit = $realtime + 40000.0;
    while (board.burst_pending() && $realtime < limit)
      @(posedge clk_pll);
    if (board.burst_pending())
      fail($sformatf("burst still owed at the end: %s",
                     board.models[0].expected.size() > 0 ? board.models[0].expected[0].what : "in flight"));
    repeat (4)
      @(posedge clk_pll);
    if (board.lines_checked == 0)
      fail("no pixel packet was checked");
    $display("bench: %0d bursts and %0d pixel packets checked, %0d configuration writes, %0d bad packets",
             board.bursts_checked, board.lines_checked, board.writes, board.bad_packets);
    for (int link = 0; link < 2; link++)
      $display("bench: %s clock lane made %0d coarse moves and %0d + %0d slips, loop %0d to %0d link cycles over %0d moves, %0d locks and %0d unlocks",
               fronts[link].name, fronts[link].coarse_moves, fronts[link].slips_later, fronts[link].slips_earlier,
               fronts[link].loops_measured > 0 ? fronts[link].shortest_loop : 0,
               fronts[link].longest_loop, fronts[link].loops_measured, fronts[link].aligner.lock_count,
               fronts[link].aligner.unlock_count);
    if (switches[0] + switches[1] > 0)
      $display("bench: %0d switches to mode_a and %0d to mode_b, closest to its bound %s", switches[0],
               switches[1], slowest_switch_note);
    if (fronts[0].longest_loop > 4 || fronts[1].longest_loop > 4)
      fail("the vote-to-select loop is longer than four link cycles");
    if (board.cycles[0] > 0)
      $display("bench: mode_a %0d bytes in %0d cycles", board.bytes[0], board.cycles[0]);
    if (board.cycles[1] > 0)
      $display("bench: mode_b %0d bytes in %0d cycles", board.bytes[1], board.cycles[1]);
    if (test_name == "workload_a")
      $display("FIGURE ppi_bytes_per_cycle_a %0.4f", real'(board.bytes[0]) / real'(board.cycles[0]));
    if (test_name == "stream_b")
      $display("FIGURE ppi_bytes_per_cycle_b %0.4f", real'(board.bytes[1]) / real'(board.cycles[1]));
    $display("BENCH PASS");
    $finish;
  endtask

  // the run's objects, before any clock starts
  function automatic void prepare(bit start_in_mode_b);
    mode_b = start_in_mode_b;
    mode_sel = start_in_mode_b;
    source.start(start_in_mode_b ? format_b : format_a, LEAD_IN);
    board = new(source, start_in_mode_b);
    fronts[0] = new(0, source);
    fronts[1] = new(1, source);
    set_lanes(0, 3, rng.below(7) - 3);
    set_lanes(1, -4, rng.below(7) - 3);

    // The clock pattern is broken across the start of the search, so the aligner searches for a
    // while.
    for (int link = 0; link < 2; link++) begin
      fronts[link].break_from = SEARCH_WAIT - 30;
      fronts[link].break_until = SEARCH_WAIT + 20 + rng.below(30);
    end
  endfunction

  // start-up: every domain in reset, then the core, then the links
  task automatic start_up();
    bit start_in_mode_b;
    start_in_mode_b = mode_b;
    fork
      run_link(0);
      run_link(1);
      run_pll();
      run_test_clock();
    join_none
    #40;
    checking = 1;
    output_state = OUT_IDLE;
    core_clock = CORE_NONE;
    board.core_held = 1;
    #60;
    @(posedge clk_pll);
    #(pll_period / 2.0);
    rst_core_n = 1;
    output_state = OUT_SETTLING;
    settle_until = $realtime + 1.0e6;
    release_link_reset(0);
    release_link_reset(1);

    // after rst_core_n the block runs in mode_a, and switches to mode_b at once if mode_sel is high
    #(start_in_mode_b ? 1000.0 : 200.0);
    core_clock = start_in_mode_b ? CORE_LA : CORE_PLL;
    board.core_held = 0;
    settle_until = $realtime;
  endtask

  // Lane phases in 1/32 of a sample. The clock lane settles near code 16 and the data lanes
  // elsewhere, and a whole-bit shift moves the word boundary, so each run locks at its own rotation.
  function automatic void set_lanes(int link, int clock_offset, int bit_shift);
    int spread_of_lane [4] = '{9, -7, 5, -10};
    fronts[link].lane_offset[4] = -16 + clock_offset + 128 * bit_shift;
    for (int l = 0; l < 4; l++) begin
      fronts[link].lane_offset[l] = fronts[link].lane_offset[4] + spread_of_lane[(l + link) % 4];
      fronts[link].wobble_amplitude[l] = 3;
    end
    fronts[link].wobble_amplitude[4] = 2;
    fronts[link].wobble_period = 1400 + 300 * link;
  endfunction

  // runs

  task automatic test_workload_a();
    prepare(0);
    start_up();
    wait_position(3, 0, 200);
  endtask

  task automatic test_stream_b();
    ready_startup = 4;
    prepare(1);
    write_register(0, REG_HBP_B, 16'd701);
    write_register(0, REG_HACT_B, 16'd1200);
    write_register(0, REG_BLANK_DT, 16'h000A);
    write_register(0, REG_DT_PIXEL, 16'h0024);
    write_register(0, REG_CMD_COUNT, 16'd3);
    for (int a = REG_CMD_BASE; a < REG_CMD_BASE + 6; a++)
      write_register(0, a, random_data());
    write_register(0, REG_CTRL, CTRL_COMMIT | 16'h0007);
    start_up();
    wait_position(2, 0, 200);
  endtask

  task automatic test_skew(int skew);
    ready_startup = 8;
    stall_rate = 0.01;
    ready_toggles = (skew < 0);
    prepare(0);
    source.skew_b = skew;

    // Keep the effective skew inside DESKEW_DEPTH/2 once bit shifts and clock phases are added.
    set_lanes(1, 3, (fronts[0].lane_offset[4] + 13) / 128);
    link_start[0] = 8.0;
    link_start[1] = (skew > 0) ? 8.0 - 0.3 * LINK_PERIOD : 8.0 + 0.3 * LINK_PERIOD;
    start_up();

    // Link B stops for a few words at the end of a line. Leading by DESKEW_DEPTH/2, it has
    // queued the first word of its next line by the time the delayed link A runs out of the
    // short line's words, so the last odd pixels of that line are zero and the first word
    // waits for its own line.
    if (skew < 0) begin
      wait_position(1, 2, 500);
      while (source.word(1, link_cycle[1]).x < format_a.active_start + format_a.active_cycles - 6)
        @(posedge clk_lb);
      expect_error(2, 3000.0);
      stop_link_clock(1, STOP_HIGH, 4.5 * LINK_PERIOD);
    end

    // rst_lb_n in mid-line, 1 ns after a clk_la edge. Lagging by DESKEW_DEPTH/2, link B writes each
    // word less than three clk_la cycles before it is read, so the word due at the third edge after
    // the reset, the first at which the read side acts on it, was never written. That pixel and the
    // rest of the line must be zero, not the stale word left in its entry.
    if (skew > 0) begin
      wait_position(1, 2, 500);
      @(posedge clk_la);
      #1;
      expect_error(2, 3000.0);
      assert_link_reset(1);
      #1000.0;
      release_link_reset(1);
    end
    wait_position(2, 0, 200);

    // A stall of three lines: the next line event waits for the burst, the two after it are lost,
    // the writer runs into the reader, and the frame start arrives while a line is being sent. The
    // reader must then take the writer's count at that line's end, which leaves no line for the
    // waiting event.
    if (skew > 0) begin
      wait_position(2, 2, 300);
      ready_low_from = $realtime;
      ready_low_until = $realtime + 2940 * LINK_PERIOD;
      wait_position(4, 0, 200);
    end
  endtask

  // A link drifts later in its VS lines until its clock lane is about to slip later from a
  // rotation that the search sees as candidate 6. Its clock pattern is then broken for nine
  // words, so that the relock search is still running when the slip arrives and the candidate
  // must wrap from 6 to 0. The slip reaches the aligner about 16 words after the code steps to
  // 30 at select 27. The break ends early enough in the VS line that the link delivers again
  // before the next line start.
  task automatic wrap_search(int link);
    longint start;
    for (int frame = now_at().frame + 1; fronts[link].search_wraps == 0; frame++) begin
      if (frame > 16)
        fail($sformatf("bench: the relock search of %s never saw a later slip from candidate 6",
                       fronts[link].name));
      wait_position(frame, 0, 50);
      start = link_cycle[link];
      fronts[link].add_spread_point(start, fronts[link].spread(start));
      fronts[link].add_spread_point(start + 800, fronts[link].spread(start) - 200);
      while (now_at().line == 0 && now_at().x < 880) begin
        if (fronts[link].aligner.locked && fronts[link].aligner.rotation[4] % 7 == 6 &&
            fronts[link].clock_lane.sp == 27 && fronts[link].clock_lane.code == 30 &&
            fronts[link].clock_lane.hold_off == 5) begin
          break_lock(link, 9, 1);
          wait_link_edges(link, 20);
          break;
        end
        if (link == 0)
          @(posedge clk_la);
        else
          @(posedge clk_lb);
        #1.5;
      end
      fronts[link].hold_spread(link_cycle[link] + 1);
    end
  endtask

  task automatic test_wander();
    longint start;
    prepare(0);
    set_lanes(0, 3, -3);

    // Fifteen samples one way, thirty back and fifteen again, at a quarter of a code step a cycle.
    // Each link slips both ways, link A first later and link B first earlier.
    fronts[0].add_spread_point(400, 0);
    fronts[0].add_spread_point(400 + 1920, 480);
    fronts[0].add_spread_point(400 + 5760, -480);
    fronts[0].add_spread_point(400 + 7680, 0);
    fronts[1].add_spread_point(500, 0);
    fronts[1].add_spread_point(500 + 1920, -480);
    fronts[1].add_spread_point(500 + 5760, 480);
    fronts[1].add_spread_point(500 + 7680, 0);
    start_up();
    while (link_cycle[0] < 400 + 7680)
      @(posedge clk_la);
    for (int link = 0; link < 2; link++)
      if (fronts[link].slips_later == 0 || fronts[link].slips_earlier == 0)
        fail($sformatf("the wander did not slip %s both ways", fronts[link].name));
    if (fronts[0].loops_measured == 0 || fronts[1].loops_measured == 0)
      fail("no vote-to-select loop was measured");

    // Link A then drifts until its clock lane slips earlier down to rotation 0, with the data lanes
    // a third of a sample behind so that they slip after it. The drift stops there, and a broken
    // clock pattern in the next VS line must still unlock the link.
    for (int l = 0; l < 4; l++)
      fronts[0].lane_offset[l] = fronts[0].lane_offset[4] - 10;
    start = link_cycle[0];
    fronts[0].add_spread_point(start, 0);
    fronts[0].add_spread_point(start + 6000, 1500);
    while (!(fronts[0].aligner.locked && fronts[0].aligner.rotation[4] == 0)) begin
      if (link_cycle[0] > start + 6000)
        fail("bench: the drift did not bring link A's clock lane to rotation 0");
      @(posedge clk_la);
    end
    fronts[0].hold_spread(link_cycle[0] + 1);
    wait_position(now_at().frame + 1, 0, 300);
    break_lock(0, 20);

    // In the next VS line the drift starts again, and the link relocks while the clock lane's
    // code sits at 0, so the data lanes are loaded with a saturated code. Lane 3 lies ahead of
    // the clock lane and votes earlier.
    fronts[0].lane_offset[3] = fronts[0].lane_offset[4] + 10;
    wait_position(now_at().frame + 1, 0, 100);
    start = link_cycle[0];
    fronts[0].add_spread_point(start, fronts[0].spread(start));
    fronts[0].add_spread_point(start + 1600, fronts[0].spread(start) + 400);
    while (!(fronts[0].clock_lane.code == 1 && fronts[0].clock_lane.hold_off == 5)) begin
      if (link_cycle[0] > start + 600)
        fail("bench: link A's clock lane did not step its code to 1");
      @(posedge clk_la);
    end
    break_lock(0, 6, 1);

    // Both links drift in their VS lines until each has seen a later slip during a relock.
    fork
      wrap_search(0);
      wrap_search(1);
    join
    wait_position(now_at().frame + 1, 0, 200);
  endtask

  // A data lane one sample off its clock lane, either way. The lines are also eight pixels too long,
  // so the line buffer drops the last two words of each and sets sts_err[3].
  task automatic test_lane_skew();
    format_a.active_cycles = 964;
    prepare(0);
    fronts[0].lane_offset[2] = fronts[0].lane_offset[4] + 32;
    fronts[1].lane_offset[0] = fronts[1].lane_offset[4] - 32;
    start_up();
    wait_position(0, 1, 980);
    expect_error(3, 2000.0);
    wait_position(2, 0, 200);
  endtask

  // bits that the register file stores
  function automatic bit [15:0] stored_bits(int address);
    case (address)
      REG_CTRL: return 16'h00C7;
      REG_HACT_A, REG_HACT_B: return 16'h07FC;
      REG_DT_PIXEL, REG_BLANK_DT: return 16'h003F;
      default: return (address >= REG_CMD_BASE && address % 2 == 1) ? 16'h00FF : 16'hFFFF;
    endcase
  endfunction

  // A set in which every register differs from the previous set in its stored bits. The virtual
  // channel is the set's number, and sync pulses and at least 20 commands are on, so that every
  // burst of a frame shows which set it was built from.
  function automatic register_set next_set(int number, register_set previous);
    register_set set = new();
    bit [15:0] value;
    set.name = $sformatf("set %0d", number);
    set.value[REG_CTRL] = 16'h0007 | 16'(number << 6);
    if (set.value[REG_CTRL][7:6] == previous.value[REG_CTRL][7:6])
      fail("bench: two register sets in a row have the same virtual channel");
    for (int a = 1; a < 64; a++) begin
      do begin
        case (a)
          REG_HACT_A: value = 16'(4 * (300 + rng.below(126)));
          REG_HACT_B: value = 16'(4 * (1 + rng.below(480)));
          REG_HSA: value = 16'(10 + rng.below(140));
          REG_CMD_COUNT: value = 16'(20 + rng.below(9));
          default: value = random_data();
        endcase
      end while (((value ^ previous.value[a]) & stored_bits(a)) == 0);
      set.value[a] = value;
    end
    return set;
  endfunction

  // A host's rewrite of every register: CTRL without the commit bit, the other 63 registers in
  // address order and CTRL with the commit bit. It starts with the last VS line of the frame, and
  // the packets that do not fit into that line follow in the next frame's VS lines.
  function automatic void write_group(int frame, register_set set);
    bit [5:0] address [$];
    bit [15:0] data [$];
    int fitting;
    address.push_back(REG_CTRL);
    data.push_back(set.value[REG_CTRL]);
    for (int a = 1; a < 64; a++) begin
      address.push_back(a);
      data.push_back(set.value[a]);
    end
    address.push_back(REG_CTRL);
    data.push_back(CTRL_COMMIT | set.value[REG_CTRL]);
    source.add_idle_until(frame, (format_a.vs_lines - 1) * format_a.line_cycles);
    fitting = format_a.line_cycles / 40;
    foreach (address[i])
      write_register(i < fitting ? frame : frame + 1, address[i], data[i]);
  endfunction

  // The command table and settings with random data over three VS lines, bad packets, packets back
  // to back, a frame start burst held until the next frame's packets have landed, a commit cut by
  // the end of VS, and a frame with video disabled. Then three groups rewrite every register
  // across a frame start, and each frame must be built from one whole set.
  task automatic test_config();
    register_set set;
    int expected;
    ready_startup = 8;
    stall_rate = 0.01;
    format_a.vs_lines = 3;
    prepare(0);

    // frame 0: every command, bad packets and settings
    for (int a = REG_CMD_BASE; a < REG_CMD_BASE + 2 * CMD_ENTRIES; a++)
      write_register(0, a, random_data());
    source.add_packet(0, REG_CTRL, 16'h00C7, 1);
    source.add_packet(0, 8'h40 | REG_CTRL, 16'h00C7, 0);
    write_register(0, REG_CMD_COUNT, 16'd28);
    write_register(0, REG_HSA, 16'd43);
    write_register(0, REG_BLANK_DT, 16'h0009);
    write_register(0, REG_CTRL, CTRL_COMMIT | 16'h0047);

    // frame 1: every command bit the other way, written while the frame start burst sends the old ones
    for (int a = 0; a < 2 * CMD_ENTRIES; a++)
      write_register(1, REG_CMD_BASE + a, ~source.cfg_data(0, a));
    write_register(1, REG_HSA, 16'd12);
    write_register(1, REG_DT_PIXEL, 16'h0024);
    write_register(1, REG_HACT_A, 16'd1600);
    write_register(1, REG_CTRL, CTRL_COMMIT | 16'h0007);

    // a commit cut short by the end of VS is not written
    source.add_idle_until(1, 3 * format_a.line_cycles - 20);
    write_register(1, REG_CTRL, CTRL_COMMIT | 16'h00C1);

    // video off for frame 3, and on again for frame 4 with a count above the table
    write_register(2, REG_CTRL, CTRL_COMMIT | 16'h0000);
    write_register(3, REG_CMD_COUNT, 16'd45);
    write_register(3, REG_CTRL, CTRL_COMMIT | 16'h0005);
    start_up();

    // The frame 1 start burst is held before its commands until the packets have landed. The
    // events of the next two lines arrive meanwhile: one waits, the other is lost.
    wait_position(1, 0, 4);
    ready_low_from = $realtime + 300.0;
    ready_low_until = $realtime + 2496 * LINK_PERIOD;
    wait_position(2, 0, 200);
    ready_toggles = 1;

    // Group n starts in the last VS line of frame 2 + 2n and ends in frame 3 + 2n, so frames 4
    // and 5 keep the settings of frame 4, and the set of group n takes over at frame 4 + 2n.
    wait_position(4, 1, 0);
    set = new();
    set.name = "set 0";
    set.value = board.models[0].shadow;
    board.sets.push_back(set);
    for (int n = 1; n <= 3; n++) begin
      board.sets.push_back(next_set(n, board.sets[n - 1]));
      write_group(2 + 2 * n, board.sets[n]);
    end
    wait_position(10, 4, 500);
    while (board.burst_pending())
      @(posedge clk_pll);
    for (int frame = 4; frame <= 10; frame++) begin
      expected = 1 << ((frame - 4) / 2);
      if (!board.frame_sets.exists(frame))
        fail($sformatf("no burst of frame %0d was checked against the register sets", frame));
      if (board.frame_sets[frame] != expected)
        fail($sformatf("frame %0d was built from %s, expected %s", frame,
                       board.set_names(board.frame_sets[frame]), board.set_names(expected)));
      $display("bench: frame %0d was built from %s", frame, board.set_names(expected));
    end
  endtask

  task automatic test_resets();
    ready_idle = 1;
    ready_startup = 0;
    test_clock_on = 1;
    format_a.line_cycles = 1090;
    format_a.active_start = 120;
    prepare(0);
    write_register(0, REG_CTRL, CTRL_COMMIT | 16'h0041);
    write_register(1, REG_CTRL, CTRL_COMMIT | 16'h0081);
    write_register(2, REG_CMD_COUNT, 16'd28);
    write_register(2, REG_CTRL, CTRL_COMMIT | 16'h0047);
    source.add_packet(3, REG_CTRL, CTRL_COMMIT | 16'h00C1, 0);
    write_register(5, REG_CTRL, CTRL_COMMIT | 16'h0041);
    source.add_idle_until(5, 400);
    write_register(5, REG_CTRL, 16'h0081);
    start_up();

    // rst_la_n just after a packet: the write is made once or dropped
    wait_position(1, 0, source.packet_start + 48);
    assert_link_reset(0);
    #1000.0;
    release_link_reset(0);

    // rst_lb_n in mid-line, released in the blanking before the next line
    wait_position(2, 2, 500);
    expect_error(2, 16000.0);
    assert_link_reset(1);
    wait_position(2, 2, 1082);
    release_link_reset(1);
    if (reached(2, 3, 0))
      fail("bench timing: rst_lb_n was not released in the blanking");

    // rst_core_n during the long frame start burst, with a write in flight
    wait_position(3, 0, DESKEW_DEPTH / 2 + 30);
    reset_core(800.0);

    // rst_core_n with a commit pending: the reset clears it, so the write after the reset waits
    // for a commit and frame 6 is built from the defaults
    wait_position(5, 0, 200);
    reset_core(800.0);
    wait_position(6, 1, 200);
  endtask

  task automatic test_clock_stop();
    int frame;
    ready_startup = 5;
    prepare(0);
    start_up();

    // each link unlocks for a while in the VS line
    wait_position(1, 0, 300);
    break_lock(0, 20);
    wait_position(1, 0, 500);
    break_lock(1, 20);

    // Stop clk_lb in mode_a, high then low, in the blanking between two lines. A stopped link clock
    // also stops the bit stream, so a stop inside a line would leave undefined pixels.
    wait_position(1, 2, 972);
    stop_link_clock(1, STOP_HIGH, 120.0);
    wait_position(1, 3, 972);
    stop_link_clock(1, STOP_LOW, 120.0);

    // clk_la in mode_b, in the blanking after a line, so that no line is cut
    wait_position(2, 0, 500);
    switch_mode(1, STOP_NONE);
    frame = source.newest_first_frame();
    wait_position(frame, 2, 1340);
    stop_link_clock(0, STOP_HIGH, 300.0);
    wait_position(frame, 3, 1340);
    stop_link_clock(0, STOP_LOW, 300.0);
    wait_position(frame + 1, 0, 200);
  endtask

  // Forty switches at random points of the frame. Each new frame start is checked, and every fifth
  // switch also waits for the first pixel packet of the new frame.
  task automatic test_mode_switch();
    int frame;
    int stop_la;
    test_clock_on = 1;
    ready_startup = 3;
    prepare(0);
    source.b_lead_words = 5 + rng.below(30);
    start_up();
    expect_error(2, LEAD_IN * LINK_PERIOD + 3000.0);
    wait_position(1, 0, 200);

    for (int n = 0; n < 40; n++) begin
      frame = now_at().frame;
      if (n % 5 == 4)
        wait_position(frame, 2, mode_b ? 1590 + rng.below(30) : 945 + rng.below(20));
      else if (mode_b)
        wait_position(frame, 1, 150 + rng.below(1200));
      else
        wait_position(frame, rng.below(2), 150 + rng.below(700));
      stop_la = STOP_NONE;
      if (mode_b && n % 8 == 3)
        stop_la = STOP_HIGH;
      if (mode_b && n % 8 == 7)
        stop_la = STOP_LOW;
      switch_mode(!mode_b, stop_la);

      // the new frame starts within the blanking line
      wait_position(source.newest_first_frame(), 0, 100);
      while (board.burst_pending())
        @(posedge clk_pll);
    end
  endtask

  task automatic test_cut_frame();
    int frame;
    ready_idle = 1;
    ready_startup = 0;
    stall_rate = 0.01;
    format_a.active_lines = 5;
    prepare(0);
    source.b_lead_words = 5 + rng.below(30);
    start_up();
    expect_error(2, LEAD_IN * LINK_PERIOD + 3000.0);

    // rst_la_n alone after two lines
    wait_position(0, 3, 400);
    assert_link_reset(0);
    #800.0;
    release_link_reset(0);

    // a full frame, then a switch after four lines of the next
    wait_position(2, 5, 500);
    switch_mode(1, STOP_NONE);
    frame = source.newest_first_frame();
    wait_position(frame, 3, 1600);
  endtask

  // Many short lines, so that a line's first link B word lands on every deskew FIFO entry. A
  // line of 38 link cycles moves the write pointer by 38 of the 68 entries, which reaches every
  // entry of one parity in 34 lines, and the odd count of stray link B words in each lead-in
  // changes the parity. Frame 0 has no active lines and only carries the settings, and the two
  // VS lines of the short frames have room for two packets.
  task automatic test_short_lines();
    video_format short_format;
    longint frame_one;
    longint frame_two;
    ready_startup = 4;
    format_a.active_lines = 0;
    prepare(0);
    write_register(0, REG_HACT_A, 16'd76);
    write_register(0, REG_CTRL, CTRL_COMMIT | 16'h0001);
    write_register(1, REG_HSA, 16'd0);
    write_register(1, REG_CTRL, CTRL_COMMIT | 16'h0003);

    short_format = new(0, 100, 34);
    short_format.active_cycles = 38;
    short_format.vs_lines = 2;
    frame_one = LEAD_IN + format_a.frame_cycles() + 200;
    frame_two = frame_one + short_format.frame_cycles() + 200;
    source.switch_format(frame_one - 200, short_format, -200, 17);
    source.switch_format(frame_two - 200, short_format, -200, 17);
    start_up();
    expect_error(2, frame_one * LINK_PERIOD + 3000.0);

    // The frame start burst of four bytes is held until the next line event has arrived, so
    // that event must wait for the end of the burst.
    wait_position(1, 0, 0);
    ready_low_from = $realtime;
    ready_low_until = $realtime + 160 * LINK_PERIOD;
    wait_position(3, 0, 100);
  endtask

  initial begin
    string name;
    if ($value$plusargs("test=%s", name))
      test_name = name;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", pll_period));
    verbose = $test$plusargs("verbose");
    rng = new(seed + test_name.len() * 7919 + test_name[0] * 104729);
    source = new(seed * 2654435761 + test_name.len());
    format_a = new(0, 980, 3);
    format_b = new(1, 1650, 3);

    case (test_name)
      "workload_a": begin
        watchdog_ns = 260000.0;
        test_workload_a();
      end
      "stream_b": begin
        watchdog_ns = 280000.0;
        test_stream_b();
      end
      "skew_lag": begin
        watchdog_ns = 320000.0;
        test_skew(DESKEW_DEPTH / 2);
      end
      "skew_lead": begin
        watchdog_ns = 200000.0;
        test_skew(-DESKEW_DEPTH / 2);
      end
      "wander": begin
        watchdog_ns = 1000000.0;
        test_wander();
      end
      "lane_skew": begin
        watchdog_ns = 200000.0;
        test_lane_skew();
      end
      "config": begin
        watchdog_ns = 1100000.0;
        test_config();
      end
      "resets": begin
        watchdog_ns = 560000.0;
        test_resets();
      end
      "clock_stop": begin
        watchdog_ns = 400000.0;
        test_clock_stop();
      end
      "mode_switch": begin
        watchdog_ns = 2500000.0;
        test_mode_switch();
      end
      "cut_frame": begin
        watchdog_ns = 500000.0;
        test_cut_frame();
      end
      "short_lines": begin
        watchdog_ns = 300000.0;
        test_short_lines();
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule


