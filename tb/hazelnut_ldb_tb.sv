// Self-checking top-level testbench of Hazelnut-LDB

// link B runs rather than staying in reset in the core_reset_b test
`ifndef CORE_RESET_LINK_B
`define CORE_RESET_LINK_B 0
`endif

// stray link B words before frame 2 of the deskew_wrap test, odd to change the pointer parity
`ifndef DESKEW_WRAP_STRAYS
`define DESKEW_WRAP_STRAYS 17
`endif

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
  // locked, 518 to 603 words after their reset, and after link B's stray words.
  localparam longint LEAD_IN = 760;

  // The earliest start of a configuration group after VS rises at link A, in link cycles, as the
  // interface gives it.
  localparam int GROUP_START = 2;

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

  // The block keeps its default depth, except in the bench runs at another depth.
`ifdef LDB_DESKEW_DEPTH
  hazelnut_ldb #(
    .DESKEW_DEPTH (`LDB_DESKEW_DEPTH)
  ) dut (
`else
  hazelnut_ldb dut (
`endif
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
  realtime low_stretch [2] = '{0.0, 0.0};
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
  int ready_gap = 0;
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

  // flags held across a switch in the host's order
  bit keep_flags = 0;
  bit [3:0] kept_flags = '0;

  // the deskew window's point under test
  string window_point = "";

  // Deskew pointer states, from the specification's Deskew FIFO: 2N central states of 2^k, where
  // place p is state WRAP_FIRST + p and the wrap is the step from place 2N - 1 to place 0.
  localparam int WRAP_STATES = 2 * DESKEW_ENTRIES;
  localparam int WRAP_FIRST = 2 ** ($clog2(WRAP_STATES) - 1) - DESKEW_ENTRIES;

  // places of the line first words that the read side took in the counted frames
  bit wrap_counting = 0;
  int wrap_round = 0;
  int wrap_frame = -1;
  int wrap_line = 0;
  int wrap_hits [2][WRAP_STATES];
  string wrap_recent [$];

  // HS rising at link A's pins to the burst's first ppi_req, for line starts that find the core idle
  realtime hs_rise_at = -1.0;
  realtime latency_least [2] = '{0.0, 0.0};
  realtime latency_most [2] = '{0.0, 0.0};
  int latency_count [2] = '{0, 0};

  function automatic void fail(string message);
    if (window_point != "")
      $display("bench: deskew window point: %s", window_point);
    if (wrap_counting) begin
      foreach (wrap_recent[i])
        $display("bench: deskew wrap: %s", wrap_recent[i]);
      $display("bench: deskew wrap: sts_err %b", sts_err);
    end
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
    bit last_hs;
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
          if (valid && w.hs && !last_hs)
            hs_rise_at = (ppi_req == 0 && !board.burst_pending() && output_state == OUT_RUNNING &&
                          core_clock != CORE_NONE) ? last_rise[0] : -1.0;
          last_hs = valid && w.hs;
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
      if (low_stretch[link] > 0.0) begin
        #(low_stretch[link]);
        low_stretch[link] = 0.0;
      end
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

  // PPI ready for the next edge: a start-up delay after the first request of a burst, then a
  // forced window, one low cycle in every ready_gap cycles of a burst, and in mode_a optional short
  // stalls, often on the last cycle of a burst, and a stretch of every other cycle.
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
    else if ($realtime >= ready_low_from && $realtime < ready_low_until)
      ppi_ready = 0;
    else if (ready_gap > 0 && ready_count % ready_gap == 0)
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
        if (board.models[0].burst_ctrl[0] != video_on) begin
          video_on = board.models[0].burst_ctrl[0];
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

    if (keep_flags && sts_err != kept_flags)
      fail($sformatf("sts_err changed from %b to %b across a switch in the host's order", kept_flags,
                     sts_err));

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

  // Link B is idle in mode_b, so its lock loss and lane range events set no flag there.
  function automatic void expect_link_error(int link, realtime allowed);
    if (link == 0 || !mode_b)
      expect_error(link, allowed);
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

  always @(ppi_req)
    if (checking && ppi_req != 0 && hs_rise_at >= 0.0) begin
      if (latency_count[mode_b] == 0 || $realtime - hs_rise_at < latency_least[mode_b])
        latency_least[mode_b] = $realtime - hs_rise_at;
      if ($realtime - hs_rise_at > latency_most[mode_b])
        latency_most[mode_b] = $realtime - hs_rise_at;
      latency_count[mode_b]++;
      hs_rise_at = -1.0;
    end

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
    assert_core_reset();
    #(hold);
    release_core_reset();
  endtask

  task automatic assert_core_reset();
    string message;
    rst_core_n = 0;
    core_reset_seen = $realtime;
    hs_rise_at = -1.0;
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
  endtask

  // In mode_b the core stays held after the release until clk_core runs from clk_la, as after a
  // switch to mode_b, so the outputs stay idle until then and ppi_clk_req rises on a clk_la edge.
  // sts_lock[1] stays low throughout, and sts_lock[0] is free until the core runs.
  task automatic release_core_reset();
    realtime released;
    realtime bound;
    @(posedge clk_pll);
    #(pll_period / 2.0);
    rst_core_n = 1;
    core_reset_seen = $realtime;
    if (!mode_b) begin
      board.core_held = 0;
      output_state = OUT_SETTLING;
      settle_until = $realtime + 6.0 * pll_period;
      expect_lock(0, 1, 12.0 * pll_period);
      expect_lock(1, 1, 12.0 * pll_period);
      return;
    end

    released = $realtime;
    core_clock = CORE_NONE;
    lock_from[0] = released + 1.0e9;
    clk_req_rise = -1.0;
    bound = 16.0 * LINK_PERIOD + 5.0 * pll_period + 4.0 * LINK_PERIOD;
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
      fail($sformatf("ppi_clk_req did not return within %0.1f ns of rst_core_n in mode_b", bound + 200.0));
    if (clk_req_rise - released > bound)
      fail($sformatf("ppi_clk_req took %0.1f ns after rst_core_n in mode_b, more than %0.1f ns",
                     clk_req_rise - released, bound));
    if (clk_req_rise != last_rise[0])
      fail("ppi_clk_req rose off a clk_la edge after rst_core_n in mode_b");
    board.core_held = 0;
    core_clock = CORE_LA;
    board.last_req = '0;
    output_state = OUT_SETTLING;
    settle_until = $realtime + 4.0 * LINK_PERIOD;
    expect_lock(0, 1, 10.0 * pll_period);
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
    expect_link_error(link, (words + 80) * LINK_PERIOD);
    while (link_cycle[link] < from)
      @(posedge clk_pll);
    expect_lock(link, 0, 12 * LINK_PERIOD);
    while (link_cycle[link] < from + words)
      @(posedge clk_pll);
    expect_lock(link, 1, 60 * LINK_PERIOD);
  endtask

  // Link B's source stops in mode_b: its lanes stay low with clk_lb still running, and after a while
  // clk_lb stops too. The link unlocks, and locks again once the source is back.
  task automatic stop_link_b_source(int words, realtime stop);
    longint from;
    if (err_rule[1] != ERR_CLEAR)
      fail("bench: sts_err[1] is not clear before link B's source stops");
    from = link_cycle[1] + 8;
    fronts[1].idle_lanes(from, words);
    expect_link_error(1, (words + 80) * LINK_PERIOD);
    while (link_cycle[1] < from + 40)
      @(posedge clk_pll);
    if (fronts[1].aligner.locked)
      fail("bench: link B is still locked on idle lanes");
    stop_link_clock(1, STOP_LOW, stop);
    while (link_cycle[1] < from + words + 60)
      @(posedge clk_pll);
    if (!fronts[1].aligner.locked)
      fail("bench: link B did not lock again after its source came back");
  endtask

  // Link B's source sends DE words while clk_la is stopped in the blanking. The deskew read side
  // stands still, so the FIFO fills and the later writes find it full. In mode_a that sets
  // sts_err[2] before clk_la runs again, and in mode_b it sets nothing.
  task automatic fill_deskew_fifo();
    realtime hold;
    if (err_rule[2] != ERR_CLEAR)
      fail("bench: sts_err[2] is not clear before the FIFO fills");

    // twice the FIFO's entries, so that about half the writes find it full
    hold = 2 * DESKEW_ENTRIES * LINK_PERIOD;
    source.b_busy_from = link_cycle[1] + 8;
    source.b_busy_until = source.b_busy_from + longint'(hold / LINK_PERIOD) - 8;
    if (!mode_b)
      expect_error(2, hold - 300.0);
    stop_link_clock(0, STOP_LOW, hold);
  endtask

  // Mode switch under traffic. The video changes format at the pin change, and its first frame
  // follows a short lead-in with one line start, because a frame start needs a line event with VS
  // low before it. A switch in the host's order is made in the vertical blanking with both links
  // running and link B locked. It leaves every flag as it was, and sts_lock[1] takes the new mode
  // within 18 clk_pll cycles.
  task automatic switch_mode(bit to_mode_b, int stop_la, bit host_order = 0);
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

    if (host_order) begin
      if (stop_la != STOP_NONE || link_state[0] != LINK_RUNNING || link_state[1] != LINK_RUNNING ||
          !rst_lb_n || !fronts[1].aligner.locked)
        fail("bench: a switch in the host's order needs both links running and link B locked");
      if (now_at().active_line >= 0)
        fail("bench: a switch in the host's order must be made in the vertical blanking");
      kept_flags = sts_err;
      keep_flags = 1;
    end

    format = to_mode_b ? format_b : format_a;
    phase = -160 - rng.below(140);
    changed = $realtime;
    hs_rise_at = -1.0;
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
    if (host_order) begin
      expect_lock(1, !to_mode_b, 18.0 * pll_period + 1.0);
    end else begin
      err_rule[2] = ERR_FREE;
      expect_lock(1, !to_mode_b, 16.0 * LINK_PERIOD + 20.0 * pll_period);
    end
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
    if (!host_order)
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
    for (int m = 0; m < 2; m++)
      if (latency_count[m] > 0)
        $display("bench: %s HS rising at link A's pins to the first ppi_req, core idle: %0.1f to %0.1f ns (%0.2f to %0.2f link cycles) over %0d bursts",
                 m ? "mode_b" : "mode_a", latency_least[m], latency_most[m], latency_least[m] / LINK_PERIOD,
                 latency_most[m] / LINK_PERIOD, latency_count[m]);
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
  task automatic start_up(bit release_b = 1);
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
    if (release_b)
      release_link_reset(1);

    // in mode_b the core is held after rst_core_n until clk_core runs from clk_la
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

  // Clock and data lane edges set by hand for the picker runs. The defaults put the clock lanes'
  // bit edges on the sampling point that the pickers leave reset with (select 14, code 16), the
  // data lanes 40/128 bit later, and move every edge 1/16 bit early or late at random.
`ifndef PICKER_PHASE
  `define PICKER_PHASE 80
`endif
`ifndef PICKER_DATA_LAG
  `define PICKER_DATA_LAG 40
`endif
`ifndef PICKER_JITTER
  `define PICKER_JITTER 8
`endif
`ifndef PICKER_RESETS
  `define PICKER_RESETS 6
`endif
`ifndef PICKER_PHASE_STEP
  `define PICKER_PHASE_STEP 0
`endif
`ifndef PICKER_UNIFORM
  `define PICKER_UNIFORM 0
`endif

  // A link locks by this rising edge of its clock after its reset ends, and sts_lock follows
  // within three clk_pll cycles (specification, Aligner).
  localparam int LOCK_EDGE = SETTLE_WAIT + 3;

  int lock_shortest [2] = '{1000000, 1000000};
  int lock_longest [2] = '{0, 0};
  int latest_on_edge [2] = '{0, 0};

  // Clock lane edges at edge/128 bit after the word start, moved by whole bits, and the data lanes
  // lag/128 bit later. Link phases are in 1/32 sample steps, the same unit.
  function automatic void place_edges(int link, int edge_position, int lag, int bit_shift);
    fronts[link].lane_offset[4] = -edge_position + 128 * bit_shift;
    fronts[link].wobble_amplitude[4] = 0;
    for (int l = 0; l < 4; l++) begin
      fronts[link].lane_offset[l] = fronts[link].lane_offset[4] - lag;
      fronts[link].wobble_amplitude[l] = 0;
    end
  endfunction

  // One reset of width link cycles, in which the clock edges move to edge_position. sts_lock must
  // fall, rise again by LOCK_EDGE and then stay high, with no error flag of the link.
  task automatic reset_and_relock(int link, int width, int edge_position, int lag = `PICKER_DATA_LAG);
    realtime released;
    realtime limit;
    int cycles;
    assert_link_reset(link);
    place_edges(link, edge_position, lag, rng.below(7) - 3);
    wait_link_edges(link, width - 1);
    release_link_reset(link);
    released = $realtime;
    limit = released + 12.0 * pll_period;
    while (sts_lock[link] && $realtime < limit)
      @(posedge clk_pll);
    if (sts_lock[link])
      fail($sformatf("sts_lock[%0d] did not fall after the link reset", link));
    limit = released + LOCK_EDGE * LINK_PERIOD + 3.0 * pll_period + 1.0;
    while (!sts_lock[link] && $realtime < limit)
      @(posedge clk_pll);
    if (!sts_lock[link])
      fail($sformatf("link %s did not lock by the edge %0d after its reset", link == 0 ? "A" : "B",
                     LOCK_EDGE));
    cycles = int'(($realtime - released) / LINK_PERIOD);
    if (cycles < SEARCH_WAIT)
      fail($sformatf("link %s locked %0d link cycles after its reset, before the search start",
                     link == 0 ? "A" : "B", cycles));
    lock_shortest[link] = (cycles < lock_shortest[link]) ? cycles : lock_shortest[link];
    lock_longest[link] = (cycles > lock_longest[link]) ? cycles : lock_longest[link];
    if (fronts[link].last_near_edge > latest_on_edge[link])
      latest_on_edge[link] = fronts[link].last_near_edge;
    expect_lock(link, 1, 0.0);
  endtask

  // Edges on the pickers' reset sampling point with jitter. Each link is reset in turn, about
  // 1,100 link cycles apart, and its clock phase steps between resets. Link resets in mode_a let
  // sts_err[2] be set, but no lock may be lost and every burst must be the scoreboard's.
  task automatic test_picker_edge();
    int edge_position [2];
    ready_startup = 4;
    prepare(0);
    for (int link = 0; link < 2; link++) begin
      edge_position[link] = `PICKER_PHASE;
      place_edges(link, edge_position[link], `PICKER_DATA_LAG, rng.below(7) - 3);
      fronts[link].edge_jitter = `PICKER_JITTER;
      fronts[link].jitter_uniform = `PICKER_UNIFORM;
      fronts[link].jitter_seed = rng.next();
    end
    start_up();
    wait_position(0, 0, 100);
    err_rule[2] = ERR_FREE;

    for (int link = 0; link < 2; link++)
      for (int n = 0; n < `PICKER_RESETS; n++) begin
        wait_link_edges(link, 1050 + rng.below(100) - LOCK_EDGE);
        if (n > 0)
          edge_position[link] = (edge_position[link] + `PICKER_PHASE_STEP) % 128;

        // The model takes a line start a cycle before the core does, and sees a link's words as
        // valid a few words after its pins, so a reset keeps clear of the line starts and its
        // relock, 518 to 603 cycles later, comes inside an active line.
        while (!(now_at().x >= 100 && now_at().x < 190) && !(now_at().x >= 600 && now_at().x < 900))
          @(posedge clk_la);
        reset_and_relock(link, 2 + rng.below(9), edge_position[link]);
      end
    for (int link = 0; link < 2; link++)
      $display("bench: %s locked %0d to %0d link cycles after %0d resets, edge jitter %0d/128 bit, clock lane near an edge up to cycle %0d",
               fronts[link].name, lock_shortest[link], lock_longest[link], `PICKER_RESETS,
               `PICKER_JITTER, latest_on_edge[link]);
    wait_position(now_at().frame + 1, 1, 200);
  endtask

  // Data lane edges on the pickers' reset sampling point with 1/8 bit of jitter, the clock lanes
  // CLEAR_LAG/128 bit earlier. After each link reset the data pickers escape from the edge and
  // reach their eye centres, and then, before the search starts, the data lanes wander
  // CLEAR_WANDER/128 bit earlier against the clock lane, one step every CLEAR_STEP_CYCLES link
  // cycles, so that the next edge comes up to the picked sample from the later side. A picker
  // whose escape has ended votes earlier there, and its code on the pins must follow the
  // model's word by word. The wander runs before the lock because a load clears the escape.
  // The skew runs from CLEAR_LAG to CLEAR_LAG - CLEAR_WANDER, inside the 3/16 bit that the
  // front-end interface allows at this jitter.
  localparam int RESET_SAMPLE_PHASE = (14 * 32 + 16) % 128;
  localparam int CLEAR_JITTER = 16;
  localparam int CLEAR_LAG = 22;
  localparam int CLEAR_WANDER = 44;
  localparam int CLEAR_STEP_CYCLES = 4;
  localparam int CLEAR_WANDER_START = 250;
  localparam int CLEAR_RESETS = 6;

  task automatic wander_data_lanes(int link);
    if (link == 0)
      @(posedge rst_la_n);
    else
      @(posedge rst_lb_n);
    wait_link_edges(link, CLEAR_WANDER_START);
    repeat (CLEAR_WANDER) begin
      for (int l = 0; l < 4; l++)
        fronts[link].lane_offset[l]++;
      wait_link_edges(link, CLEAR_STEP_CYCLES);
    end
  endtask

  task automatic test_picker_clear();
    int edge_position;
    int escapes [2][4];
    int least_near [2][4];
    int most_near [2][4];
    ready_startup = 4;
    prepare(0);
    edge_position = RESET_SAMPLE_PHASE - CLEAR_LAG;
    for (int link = 0; link < 2; link++) begin
      place_edges(link, edge_position, CLEAR_LAG, rng.below(7) - 3);
      fronts[link].edge_jitter = CLEAR_JITTER;
      fronts[link].jitter_seed = rng.next();
      for (int l = 0; l < 4; l++) begin
        escapes[link][l] = 0;
        least_near[link][l] = 1000000;
        most_near[link][l] = 0;
      end
    end
    start_up();
    wait_position(0, 0, 100);
    err_rule[2] = ERR_FREE;

    // resets, each with its wander, kept clear of the line starts as in picker_edge
    for (int link = 0; link < 2; link++)
      for (int n = 0; n < CLEAR_RESETS; n++) begin
        wait_link_edges(link, 1050 + rng.below(100) - LOCK_EDGE);
        while (!(now_at().x >= 100 && now_at().x < 190) && !(now_at().x >= 600 && now_at().x < 900))
          @(posedge clk_la);
        fork
          reset_and_relock(link, 2 + rng.below(9), edge_position, CLEAR_LAG);
          wander_data_lanes(link);
        join

        // Every data picker must have escaped, and then have taken a near word after its escape
        // ended, or the round has not tested the escape's end.
        for (int l = 0; l < 4; l++) begin
          if (fronts[link].data_escapes[l] == 0)
            fail($sformatf("bench: %s data lane %0d did not escape after reset %0d", fronts[link].name,
                           l, n));
          if (fronts[link].near_after_escape[l] == 0)
            fail($sformatf("bench: %s data lane %0d saw no word near its sample after its escape ended, reset %0d",
                           fronts[link].name, l, n));
          escapes[link][l] += fronts[link].data_escapes[l];
          if (fronts[link].near_after_escape[l] < least_near[link][l])
            least_near[link][l] = fronts[link].near_after_escape[l];
          if (fronts[link].near_after_escape[l] > most_near[link][l])
            most_near[link][l] = fronts[link].near_after_escape[l];
        end
      end
    for (int link = 0; link < 2; link++) begin
      $display("bench: %s locked %0d to %0d link cycles after %0d resets, edge jitter %0d/128 bit",
               fronts[link].name, lock_shortest[link], lock_longest[link], CLEAR_RESETS, CLEAR_JITTER);
      for (int l = 0; l < 4; l++)
        $display("bench: %s data lane %0d escaped after %0d of %0d resets, then took %0d to %0d near words before the lock",
                 fronts[link].name, l, escapes[link][l], CLEAR_RESETS, least_near[link][l],
                 most_near[link][l]);
    end
    wait_position(now_at().frame + 1, 1, 200);
  endtask

  // Losses of lock under a slow drift. A link's five lanes lie within 1/128 bit of each other with
  // 4/128 bit of edge jitter, and drift one way by 1/128 bit every SLIP_DRIFT_CYCLES link cycles
  // until a rotation leaves its range, so that the link unlocks and locks again a few words later.
  // The data lanes then slip at about the same time as the clock lane, and one of them can make
  // its coarse move in the word before the load. With LOCK_SLIP_DRIFT=1 link A drifts later and
  // link B earlier, and with -1 the other way.
`ifndef LOCK_SLIP_RELOCKS
  `define LOCK_SLIP_RELOCKS 32
`endif

  // The front end covers lane phases of up to 14 bits either way. The drift keeps 2 bits clear of
  // that, and a phase start brings a link back from the end of its range.
  localparam int SLIP_JITTER = 4;
  localparam int SLIP_DRIFT_CYCLES = 10;
  localparam int SLIP_PHASE_LIMIT = 1500;
  localparam int SLIP_HOLD_CODES = 10;

  int slip_loads [2] = '{0, 0};
  int slips_in_flight [2][2] = '{'{0, 0}, '{0, 0}};
  int slip_relocks [2] = '{0, 0};
  int slip_phase_starts [2] = '{0, 0};
  int lines_at_relock [2] = '{-1, -1};
  int frame_at_relock [2] = '{0, 0};
  bit slip_resuming [2] = '{0, 0};

  // aligner state of both links
  // These names exist only in the RTL. A netlist run never sets LOCK_SLIP_DRIFT and leaves them out.
  logic [1:0]           probe_load;
  logic [1:0][4:0][3:0] probe_rotation;
  logic [1:0][3:0]      probe_slip_later;
  logic [1:0][3:0]      probe_slip_earlier;

`ifdef LOCK_SLIP_DRIFT
  assign probe_load[0] = dut.u_link_a.u_aligner.load;
  assign probe_rotation[0] = dut.u_link_a.u_aligner.rotation;
  assign probe_slip_later[0] = dut.u_link_a.u_aligner.slip_later[3:0];
  assign probe_slip_earlier[0] = dut.u_link_a.u_aligner.slip_earlier[3:0];
  assign probe_load[1] = dut.u_link_b.u_aligner.load;
  assign probe_rotation[1] = dut.u_link_b.u_aligner.rotation;
  assign probe_slip_later[1] = dut.u_link_b.u_aligner.slip_later[3:0];
  assign probe_slip_earlier[1] = dut.u_link_b.u_aligner.slip_earlier[3:0];
`else
  assign probe_load = '0;
  assign probe_rotation = '0;
  assign probe_slip_later = '0;
  assign probe_slip_earlier = '0;
`endif

  // Every data lane must still stand at the clock lane's lock rotation in the second cycle after a
  // load. A data lane's slip flag in the first one belongs to the word picked before the load.
  task automatic watch_loads(int link);
    bit loaded;
    bit reloaded;
    int lock_rotation;
    string in_flight;
    loaded = 0;
    reloaded = 0;
    lock_rotation = 0;
    in_flight = "";
    forever begin
      if (link == 0)
        @(posedge clk_la);
      else
        @(posedge clk_lb);
      #1;
      if (link_in_reset(link)) begin
        loaded = 0;
        reloaded = 0;
      end else begin
        if (reloaded)
          for (int l = 0; l < 4; l++)
            if (probe_rotation[link][l] != lock_rotation)
              fail($sformatf("%s data lane %0d is at rotation %0d after a load at rotation %0d%s",
                             fronts[link].name, l, probe_rotation[link][l], lock_rotation, in_flight));
        reloaded = loaded;
        if (loaded) begin
          slip_loads[link]++;
          lock_rotation = probe_rotation[link][4];
          in_flight = "";
          if (probe_slip_later[link] != 0) begin
            slips_in_flight[link][0]++;
            in_flight = $sformatf(", with a later slip of data lanes %b in flight", probe_slip_later[link]);
          end
          if (probe_slip_earlier[link] != 0) begin
            slips_in_flight[link][1]++;
            in_flight = {in_flight, $sformatf(", with an earlier slip of data lanes %b in flight",
                                              probe_slip_earlier[link])};
          end
          if (verbose && in_flight != "")
            $display("%0.1f ns: %s loaded at rotation %0d%s", $realtime, fronts[link].name, lock_rotation,
                     in_flight);
        end
        loaded = probe_load[link];
      end
    end
  endtask

  // A lane in the last quarter bit before its rotation leaves the range, less than
  // SLIP_HOLD_CODES code steps from the saturated code
  function automatic bit near_range_end(int link, int direction);
    phase_picker lane;
    for (int l = 0; l < 5; l++) begin
      lane = (l == 4) ? fronts[link].clock_lane : fronts[link].data_lane[l];
      if (direction > 0 && fronts[link].aligner.rotation[l] == 14 && lane.sp == 27 &&
          lane.code >= 31 - SLIP_HOLD_CODES)
        return 1;
      if (direction < 0 && fronts[link].aligner.rotation[l] == 0 && lane.sp == 0 &&
          lane.code <= SLIP_HOLD_CODES)
        return 1;
    end
    return 0;
  endfunction

  // room in the bench's phase range for the drift to the next loss of lock, with a bit to spare
  function automatic bit room_to_range_end(int link, int direction);
    int phase;
    int slips;
    phase = fronts[link].lane_phase(4, link_cycle[link]);
    slips = (direction > 0) ? 15 - fronts[link].aligner.rotation[4] : fronts[link].aligner.rotation[4] + 1;
    return direction * phase - (slips + 1) * 128 >= -SLIP_PHASE_LIMIT;
  endfunction

  // start the drift from the link's present phase, later for direction 1
  function automatic void drift(int link, int direction);
    longint from;
    int value;
    from = link_cycle[link] + 1;
    value = fronts[link].spread(from);
    fronts[link].hold_spread(from);
    fronts[link].add_spread_point(from + 1000000 * SLIP_DRIFT_CYCLES, value - direction * 1000000);
  endfunction

  // Every active line of the frame in which a link last lost lock must have been checked before a
  // reset of the link can excuse the lines that follow it.
  task automatic check_lines_after_loss(int link);
    int lines;
    int frame;
    lines = lines_at_relock[link];
    frame = frame_at_relock[link];
    if (lines < 0)
      return;
    wait_position(frame + 1, 0, 0);
    if (board.lines_checked < lines + format_a.active_lines)
      fail($sformatf("bench: %0d of the %0d active lines after %s lost lock in frame %0d were checked",
                     board.lines_checked - lines, format_a.active_lines, fronts[link].name, frame));
    if (lines_at_relock[link] == lines)
      lines_at_relock[link] = -1;
  endtask

  // A phase start is a link reset with the lanes put back near the end of the phase range that the
  // drift leaves from. It keeps clear of the line starts as in picker_edge, and of any frame in
  // which either link loses lock, since a reset of link A stops the pixel checks until the next
  // frame start.
  task automatic slip_phase_start(int link, int direction);
    int start;
    fronts[link].hold_spread(link_cycle[link] + 1);
    do begin
      wait (!slip_resuming[1 - link]);
      check_lines_after_loss(0);
      check_lines_after_loss(1);
      while (!(now_at().x >= 100 && now_at().x < 190) && !(now_at().x >= 600 && now_at().x < 900))
        @(posedge clk_la);
    end while (slip_resuming[1 - link] || lines_at_relock[1 - link] >= 0);
    err_rule[2] = ERR_FREE;
    start = direction * (SLIP_PHASE_LIMIT - 3 * 128 - rng.below(128));
    fronts[link].spread_cycle.delete();
    fronts[link].spread_value.delete();
    reset_and_relock(link, 2 + rng.below(9), -start, 0);
    slip_phase_starts[link]++;
  endtask

  task automatic slip_drift(int link, int direction);
    int unlocks;
    while (slip_relocks[link] < `LOCK_SLIP_RELOCKS) begin
      if (!room_to_range_end(link, direction))
        slip_phase_start(link, direction);

      unlocks = fronts[link].aligner.unlock_count;
      drift(link, direction);
      while (!near_range_end(link, direction)) begin
        wait_link_edges(link, 1);
        if (fronts[link].aligner.unlock_count != unlocks)
          fail($sformatf("bench: %s lost lock before its drift reached the end of the rotation range",
                         fronts[link].name));
      end

      // The pixels of the line in which a link loses lock are undefined, so the drift is held until
      // a VS line, where the loss and the relock cost no pixel.
      if (!(now_at().line == 0 && now_at().x < 400)) begin
        fronts[link].hold_spread(link_cycle[link] + 1);
        wait_position(now_at().frame + 1, 0, 40);
        if (fronts[link].aligner.unlock_count != unlocks)
          fail($sformatf("bench: %s lost lock while its drift was held", fronts[link].name));
        drift(link, direction);
      end
      slip_resuming[link] = 1;
      expect_link_error(link, 1000 * LINK_PERIOD);
      lock_from[link] = 1.0e12;
      while (fronts[link].aligner.unlock_count == unlocks || !fronts[link].aligner.valid) begin
        if (now_at().line != 0)
          fail($sformatf("bench: %s did not lose lock and lock again within the VS line", fronts[link].name));
        wait_link_edges(link, 1);
      end
      expect_lock(link, 1, 3.0 * pll_period);
      slip_relocks[link]++;
      check_lines_after_loss(link);
      lines_at_relock[link] = board.lines_checked;
      frame_at_relock[link] = now_at().frame;
      slip_resuming[link] = 0;
    end
    fronts[link].hold_spread(link_cycle[link] + 1);
  endtask

  task automatic test_lock_slip();
    int direction [2];
    int kind;
`ifdef LOCK_SLIP_DRIFT
    direction[0] = `LOCK_SLIP_DRIFT;
`else
    direction[0] = 0;
`endif
    if (direction[0] != 1 && direction[0] != -1)
      fail("bench: lock_slip needs LOCK_SLIP_DRIFT=1 or LOCK_SLIP_DRIFT=-1, which also brings in the aligner probes");
    direction[1] = -direction[0];
    ready_startup = 4;
    prepare(0);
    for (int link = 0; link < 2; link++) begin
      place_edges(link, -direction[link] * (SLIP_PHASE_LIMIT - 3 * 128 - rng.below(128)), 0, rng.below(7) - 3);
      fronts[link].edge_jitter = SLIP_JITTER;
      fronts[link].jitter_seed = rng.next();
    end
    start_up();
    fork
      watch_loads(0);
      watch_loads(1);
    join_none
    wait_position(0, 0, 100);

    fork
      slip_drift(0, direction[0]);
      slip_drift(1, direction[1]);
    join
    check_lines_after_loss(0);
    check_lines_after_loss(1);

    // Each link must have had a data lane's slip of its own drift in flight at a load.
    for (int link = 0; link < 2; link++) begin
      kind = (direction[link] > 0) ? 0 : 1;
      $display("bench: %s drifted %s through %0d losses of lock and %0d phase starts: %0d loads, %0d with a later and %0d with an earlier data lane slip in flight",
               fronts[link].name, direction[link] > 0 ? "later" : "earlier", slip_relocks[link],
               slip_phase_starts[link], slip_loads[link], slips_in_flight[link][0], slips_in_flight[link][1]);
      if (slips_in_flight[link][kind] == 0)
        fail($sformatf("bench: none of the %0d loads of %s came with a data lane's %s slip in flight",
                       slip_loads[link], fronts[link].name, direction[link] > 0 ? "later" : "earlier"));
    end
    wait_position(now_at().frame + 1, 1, 200);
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

    // link B writing into a stopped reader in mode_a
    wait_position(1, 4, 100);
    fill_deskew_fifo();

    // Clear the flags with rst_core_n after frame 2's start burst, so that link B's events in mode_b
    // start from clear ones.
    wait_position(2, 0, 100);
    while (board.burst_pending())
      @(posedge clk_pll);
    reset_core(800.0);

    // To mode_b in the host's order. Link B runs on until sts_lock[1] has fallen, and its source
    // stops only then. The flags are held up to the end of the first active line.
    wait_position(2, 0, 500);
    switch_mode(1, STOP_NONE, 1);
    frame = source.newest_first_frame();
    while (sts_lock[1])
      @(posedge clk_pll);
    stop_link_b_source(400, 1000.0);
    wait_position(frame, 1, 1340);
    keep_flags = 0;

    // link B writing into a stopped reader in mode_b
    fill_deskew_fifo();

    // rst_lb_n with clk_lb stopped, then idle words. Link B locks 7.0 to 8.2 us after its reset.
    wait_position(frame, 2, 100);
    assert_link_reset(1);
    stop_link_clock(1, STOP_LOW, 1000.0);
    release_link_reset(1);

    // clk_la in mode_b, in the blanking after a line, so that no line is cut
    wait_position(frame, 2, 1340);
    stop_link_clock(0, STOP_HIGH, 300.0);
    wait_position(frame, 3, 1340);
    stop_link_clock(0, STOP_LOW, 300.0);

    // Back to mode_a in the host's order, more than 10 us after rst_lb_n, in the VFP line. The
    // flags are held until two lines of the new video have passed the deskew FIFO.
    wait_position(frame, 4, 200);
    switch_mode(0, STOP_NONE, 1);
    frame = source.newest_first_frame();
    wait_position(frame, 3, 0);
    keep_flags = 0;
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
  // line of 38 link cycles moves the write pointer by 38 of the 70 entries, which reaches every
  // entry of one parity in 35 lines, and the odd count of stray link B words in each lead-in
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

    short_format = new(0, 100, DESKEW_ENTRIES / 2);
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

  // Link B's skew over the whole deskew window

  localparam longint PERIOD_PS = 13468;
  localparam longint QUARTER_PS = PERIOD_PS / 4;

  // Rising edge n of clk_lb less rising edge n of clk_la, in ps. Called with both clocks running.
  function automatic longint edge_offset_ps();
    longint apart;
    apart = longint'((last_rise[1] - last_rise[0]) * 1000.0);
    return apart - (link_cycle[1] - link_cycle[0]) * PERIOD_PS;
  endfunction

  // The clock lane's word boundary the given number of quarter words into the samples, and the
  // data lanes around it as set_lanes places them.
  function automatic void set_word_phase(int link, int quarter);
    set_lanes(link, -224 * quarter, 0);
  endfunction

  // One point of the window, set up in the first VFP line of the frame. Link B is reset, and link A
  // too when its phase changes. clk_lb is moved against clk_la and the video against link A, so
  // that link B's words as its clock lane frames them lag link A's by lag_quarters / 4 link
  // cycles. Once both links deliver again rst_core_n clears the flags, and output restarts at the
  // frame start of the next frame.
  task automatic set_window_point(int frame, int phase_a, int phase_b, int lag_quarters, bit move_a);
    longint total;
    longint stretch;
    longint offset;
    wait_position(frame, format_a.vs_lines + format_a.active_lines, 100);
    err_rule[2] = ERR_FREE;
    assert_link_reset(1);
    if (move_a)
      assert_link_reset(0);
    set_word_phase(1, phase_b);
    if (move_a)
      set_word_phase(0, phase_a);

    // clk_lb edges to the quarter that the lag leaves after the bit phases, then the video
    total = lag_quarters - phase_b + phase_a;
    @(posedge clk_lb);
    #0.5;
    stretch = (((total % 4) + 4) % 4 * QUARTER_PS - edge_offset_ps()) % PERIOD_PS;
    low_stretch[1] = real'((stretch + PERIOD_PS) % PERIOD_PS) / 1000.0;
    repeat (2)
      @(posedge clk_lb);
    #0.5;
    offset = edge_offset_ps();
    if ((total * QUARTER_PS - offset) % PERIOD_PS != 0)
      fail($sformatf("bench: clk_lb lies %0d ps from clk_la, not on the quarter of %0d", offset, total));
    source.skew_b = int'((total * QUARTER_PS - offset) / PERIOD_PS);
    wait_link_edges(1, 20);

    release_link_reset(1);
    if (move_a)
      release_link_reset(0);
    while (!fronts[0].aligner.valid || !fronts[1].aligner.valid)
      @(posedge clk_pll);
    while (board.burst_pending())
      @(posedge clk_pll);
    reset_core(800.0);
    if (reached(frame, format_a.frame_lines() - 1, 0))
      fail("bench timing: rst_core_n ended after the last VFP line started");
  endtask

  // The frame after a point must bring every active line whole from both links, and each line's
  // pixel packet was checked with its odd pixels exact.
  task automatic check_window_frame(int frame, int lines_before, string point);
    while (board.burst_pending())
      @(posedge clk_pll);
    for (int line = 0; line < format_a.active_lines; line++)
      if (!board.b_line.exists(longint'(frame) * 4096 + line) || board.b_line[longint'(frame) * 4096 + line] != 2)
        fail($sformatf("bench: link B did not deliver line %0d of frame %0d whole at %s", line, frame, point));
    if (board.lines_checked - lines_before != format_a.active_lines)
      fail($sformatf("%0d pixel packets checked in frame %0d at %s, expected %0d",
                     board.lines_checked - lines_before, frame, point, format_a.active_lines));
  endtask

  // Every quarter-word bit phase of each link's clock pattern, and at each pair of phases link B
  // lagging and leading by exactly DESKEW_DEPTH/2 link cycles, by three quarters of a cycle less,
  // and by a random lag and lead inside the window. The lag is taken between the words as each
  // clock lane frames them, which is the link clock edge plus the boundary's place in the samples.
  // Every frame after a point must arrive with its odd pixels exact and no flag set.
  task automatic test_deskew_window();
    int lags [6];
    int frame;
    int lines_before;
    int points;
    int phase_a_now;
    string point;
    string last_point;
    format_a.line_cycles = 1100;
    format_a.active_lines = 2;
    format_a.vfp_lines = 3;
    prepare(0);
    start_up();

    frame = 0;
    points = 0;
    phase_a_now = -1;
    last_point = "";
    for (int phase_a = 0; phase_a < 4; phase_a++)
      for (int phase_b = 0; phase_b < 4; phase_b++) begin
        lags[0] = 2 * DESKEW_DEPTH;
        lags[1] = -2 * DESKEW_DEPTH;
        lags[2] = 2 * DESKEW_DEPTH - 3;
        lags[3] = -2 * DESKEW_DEPTH + 3;
        lags[4] = 1 + rng.below(2 * DESKEW_DEPTH - 1);
        lags[5] = -1 - rng.below(2 * DESKEW_DEPTH - 1);
        foreach (lags[i]) begin
          point = $sformatf("link B %s by %0.2f link cycles, bit phases %0d/4 (link A) and %0d/4 (link B)",
                            lags[i] > 0 ? "lagging" : "leading", real'(lags[i] < 0 ? -lags[i] : lags[i]) / 4.0,
                            phase_a, phase_b);
          set_window_point(frame, phase_a, phase_b, lags[i], phase_a != phase_a_now);
          if (last_point != "")
            check_window_frame(frame, lines_before, last_point);
          window_point = point;
          phase_a_now = phase_a;
          frame++;
          lines_before = board.lines_checked;
          last_point = point;
          points++;
          if (verbose)
            $display("%0.1f ns: frame %0d, %s", $realtime, frame, point);
        end
      end
    wait_position(frame, format_a.vs_lines + format_a.active_lines, 100);
    check_window_frame(frame, lines_before, last_point);
    $display("bench: deskew window of %0d link cycles either way at depth %0d, %0d points, every quarter-word bit phase of both links",
             DESKEW_DEPTH / 2, DESKEW_DEPTH, points);
  endtask

  // Line first words against the deskew pointers' wrap

  // A line's first word taken by the read side, at its pointer state
  function automatic void note_wrap_place(int state);
    int place;
    place = state - WRAP_FIRST;
    if (place < 0 || place >= WRAP_STATES)
      fail($sformatf("the deskew read pointer is at state %0d, outside states %0d to %0d", state,
                     WRAP_FIRST, WRAP_FIRST + WRAP_STATES - 1));
    wrap_hits[wrap_round][place]++;
    wrap_recent.push_back($sformatf("frame %0d line %0d started at place %0d (state %0d), with %0d of its words before the wrap",
                                    wrap_frame, wrap_line, place, state, WRAP_STATES - place));
    if (wrap_recent.size() > 3)
      void'(wrap_recent.pop_front());
    if (verbose)
      $display("%0.1f ns: %s", $realtime, wrap_recent[wrap_recent.size() - 1]);
    wrap_line++;
  endfunction

  // The read side decides at the clk_la edge on the state it holds, which is settled at the
  // falling edge before it. These names exist only in the RTL.
`ifdef DESKEW_POINTER_PROBE
  always @(negedge dut.u_deskew.clk_rd)
    if (wrap_counting && dut.u_deskew.take_start === 1'b1)
      note_wrap_place(int'(dut.u_deskew.rd_bin));
`endif

  // One counted frame of short lines. Every line must come whole from both links, each pixel
  // packet is checked exactly, and the read side must start every line on its first word.
  // sts_err[2] is judged once the frame's bursts are checked, so that a dropped pixel is reported
  // where it lies first. The flags hold until rst_core_n, so none can go unseen.
  task automatic count_wrap_frame(int frame, video_format format);
    int lines_before;
    longint key;
    wait_position(frame, 0, 0);
    lines_before = board.lines_checked;
    err_rule[2] = ERR_FREE;
    wrap_frame = frame;
    wrap_line = 0;
    wrap_recent.delete();
    wrap_counting = 1;
    wait_position(frame, format.vs_lines + format.active_lines, 100);
    while (board.burst_pending())
      @(posedge clk_pll);
    for (int line = 0; line < format.active_lines; line++) begin
      key = longint'(frame) * 4096 + line;
      if (!board.b_line.exists(key) || board.b_line[key] != 2)
        fail($sformatf("bench: link B did not deliver line %0d of frame %0d whole", line, frame));
    end
    if (board.lines_checked - lines_before != format.active_lines)
      fail($sformatf("%0d pixel packets checked in frame %0d, expected %0d", board.lines_checked - lines_before,
                     frame, format.active_lines));
    if (wrap_line != format.active_lines)
      fail($sformatf("the deskew read side started %0d lines on their first word in frame %0d, expected %0d",
                     wrap_line, frame, format.active_lines));
    if (sts_err != 0)
      fail($sformatf("sts_err is %b after frame %0d", sts_err, frame));
    wrap_counting = 0;
    err_rule[2] = ERR_CLEAR;
  endtask

  // Short lines whose first link B words fall on every one of the 2N pointer states, so that each
  // line meets the wrap at its own place. A line carries 74 words, and 37 is a prime above N/2 at
  // every depth, so the first words of N lines take every state of one parity. Lines of a whole
  // number of 96-bit words always have an even count of words, so the parity changes only with the
  // stray link B words of a lead-in, which the FIFO drops as stale, setting sts_err[2]. Frame 0
  // and frame 2 have no active lines and carry the settings, frame 1 counts one parity and frame 3
  // the other. The stray words come after frame 1, and rst_core_n in frame 2's VS line clears the
  // flag and the registers, which frame 2 then writes again after it.
  task automatic test_deskew_wrap();
    video_format wrap_format;
    video_format settings_format;
    longint frame_one;
    longint frame_two;
    longint frame_three;
    int reached [2];
    string missing;
`ifndef DESKEW_POINTER_PROBE
    fail("bench: deskew_wrap reads the deskew FIFO's pointers, so it needs the define DESKEW_POINTER_PROBE");
`endif
    format_a.active_lines = 0;
    prepare(0);
    write_register(0, REG_HACT_A, 16'd148);
    write_register(0, REG_CTRL, CTRL_COMMIT | 16'h0001);
    source.add_idle_until(2, 500);
    write_register(2, REG_HACT_A, 16'd148);
    write_register(2, REG_CTRL, CTRL_COMMIT | 16'h0001);

    wrap_format = new(0, 140, DESKEW_ENTRIES + 2);
    wrap_format.active_cycles = 74;
    settings_format = new(0, 980, 0);
    frame_one = LEAD_IN + format_a.frame_cycles() + 200;
    frame_two = frame_one + wrap_format.frame_cycles() + 200;
    frame_three = frame_two + settings_format.frame_cycles();
    source.switch_format(frame_one - 200, wrap_format, -200);
    source.switch_format(frame_two - 200, settings_format, -200, `DESKEW_WRAP_STRAYS);
    source.switch_format(frame_three, wrap_format, 0);
    start_up();

    wrap_round = 0;
    count_wrap_frame(1, wrap_format);

    // parity change
    expect_error(2, 500.0 * LINK_PERIOD);
    wait_position(2, 0, 300);
    if (sts_err[2] !== 1'b1)
      fail("bench: the stray link B words before frame 2 did not set sts_err[2]");
    reset_core(800.0);

    wrap_round = 1;
    count_wrap_frame(3, wrap_format);

    missing = "";
    reached = '{0, 0};
    for (int place = 0; place < WRAP_STATES; place++) begin
      for (int round = 0; round < 2; round++)
        if (wrap_hits[round][place] > 0)
          reached[round]++;
      if (wrap_hits[0][place] + wrap_hits[1][place] == 0)
        missing = {missing, missing == "" ? "" : " ", $sformatf("%0d", place)};
    end
    if (missing != "")
      fail($sformatf("no checked line started at these of the %0d places from the pointers' wrap: %s",
                     WRAP_STATES, missing));
    $display("bench: deskew wrap at depth %0d: %0d lines of %0d words, their first words at all %0d places from the pointers' wrap (states %0d to %0d), %0d in frame 1 and %0d in frame 3",
             DESKEW_DEPTH, 2 * wrap_format.active_lines, wrap_format.active_cycles, WRAP_STATES, WRAP_FIRST,
             WRAP_FIRST + WRAP_STATES - 1, reached[0], reached[1]);
  endtask

  // One rst_core_n in mode_b, from a point of the next frame to a point of the same or a later
  // frame (frames_on), or for hold ns. A few link cycles of the seed's choice move both points.
  // No flag may be set, and the first frame after the release must be sent whole.
  task automatic core_reset_case(int line, int x, int frames_on, int release_line, int release_x,
                                 realtime hold = 0.0);
    int frame;
    int resume;
    int lines_before;
    frame = now_at().frame + 1;
    wait_position(frame, line, x + rng.below(8));
    assert_core_reset();
    if (release_line < 0) begin
      #(hold);
    end else begin
      frame += frames_on;
      wait_position(frame, release_line, release_x + rng.below(8));
    end
    frame = now_at().frame;
    release_core_reset();
    if (verbose)
      $display("%0.1f ns: rst_core_n released at frame %0d line %0d cycle %0d", core_reset_seen,
               frame, now_at().line, now_at().x);
    lines_before = board.lines_checked;
    resume = frame + 1;
    wait_position(resume, format_b.frame_lines() - 1, format_b.line_cycles - 50);
    while (board.burst_pending())
      @(posedge clk_pll);
    if (board.lines_checked - lines_before != format_b.active_lines)
      fail($sformatf("%0d pixel packets of frame %0d after rst_core_n, expected %0d",
                     board.lines_checked - lines_before, resume, format_b.active_lines));
  endtask

  // rst_core_n in mode_b with link A's video at 1280 pixels, DE high in cycles 260 to 1539 of each
  // 1650-cycle line. The releases fall in the blanking, just before and after DE rises and falls
  // and inside DE, after pulses from a few nanoseconds to over two frames. rst_lb_n is held low
  // throughout, or with CORE_RESET_LINK_B link B runs on its idle words.
  task automatic test_core_reset_b();
    ready_startup = 4;
    format_b.active_start = 260;
    prepare(1);
    start_up(`CORE_RESET_LINK_B);
    wait_position(0, 1, 300);

    // from the line before an active line to cycle 1174 of that line, about 28 us
    core_reset_case(0, 717, 0, 1, 1174);

    // near DE's rise, before and after it, and where the deskew FIFO's delayed link A starts the
    // line, D/2 + 3 cycles after DE rises at the pins
    core_reset_case(1, 100, 0, 1, 248);
    core_reset_case(1, 150, 0, 1, 262);
    core_reset_case(1, 200, 0, 1, 280);

    // inside DE, a short pulse and one of a few nanoseconds
    core_reset_case(2, 700, 0, 2, 716);
    core_reset_case(2, 900, 0, -1, 0, 0.0);

    // near DE's fall, before and after it
    core_reset_case(2, 300, 0, 2, 1528);
    core_reset_case(3, 1000, 0, 3, 1542);

    // in the blanking, across a frame start, and a pulse of a few nanoseconds
    core_reset_case(4, 200, 1, 0, 900);
    core_reset_case(3, 1580, 0, -1, 0, 0.0);

    // over two frames, released inside DE
    core_reset_case(1, 300, 2, 2, 1174);
  endtask

  // Lone link resets after a flag was set and cleared, in mode_a. In the VS line of each round's
  // frame the link's clock lane breaks for six words, so that it unlocks, relocks and sets its
  // flag (link A also gets a bad configuration packet, which sets sts_err[3]). rst_core_n clears
  // the flags, and the link's reset is then pulsed alone, at a phase against clk_pll that steps
  // through the period from round to round. The link relocks within the VS line. The reset may
  // set no flag but sts_err[2], which a link reset in mode_a sets by itself.
  localparam int RESET_ROUNDS = 12;

  // With LINK_RESET_SKEW=PS the link reset reaches one of the status block's two clk_pll copies of
  // an error toggle PS picoseconds after the other, and a clk_pll edge falls in between. Link A's
  // rounds skew the copies of its toggles 0 (sts_err[0]) and 2 (sts_err[3]), link B's those of
  // toggle 3 (sts_err[1]). Even rounds hold the synchronizer's second stage late, odd rounds the
  // last copy, and the edge moves through the window every two rounds. The skew must be at least
  // 12 ps, so that the edge falls at least 1 ps inside the window.
  // LINK_RESET_SKEW_TOGGLE=N skews toggle N alone, and LINK_RESET_SKEW_LATE=0 or 1 holds the
  // synchronizer or the last copy in every round.
`ifdef LINK_RESET_SKEW
  `define LINK_RESET_COPIES
`else
  `define LINK_RESET_SKEW 0
`endif
`ifndef LINK_RESET_SKEW_TOGGLE
  `define LINK_RESET_SKEW_TOGGLE -1
`endif
`ifndef LINK_RESET_SKEW_LATE
  `define LINK_RESET_SKEW_LATE -1
`endif

  localparam real RESET_SKEW = `LINK_RESET_SKEW / 1000.0;
  localparam int COPY_SYNC = 0;
  localparam int COPY_LAST = 1;
  localparam int HOLD_SET = 1;
  localparam int HOLD_CLOCK = 2;
  localparam int HOLD_RESET = 3;

  // The clk_pll copies of each error toggle
  // In zero-delay simulation a reset clears both copies in the same instant. In a layout they take
  // it over separately buffered nets, so one copy can keep its value for a fraction of a nanosecond
  // after the other has cleared. A force on the late copy stands in for that net's delay: it holds
  // the copy at 1 from the reset's assertion until a clk_pll edge, where the copy's own clock takes
  // it, or until the skew has passed, where it is cleared as its reset would clear it. Either way
  // the force is released while the copy's reset is still asserted, so the flop's own reset and
  // clock drive it from then on.
  logic [5:0] copy_seen;
  logic [5:0] copy_last;
  logic [5:0] copy_reset_n;
  int hold_seen [6];
  int hold_last [6];
  int skewed_resets [6][2];
  realtime edge_least = 1.0e9;
  realtime edge_most = 0.0;

  // The names below exist only in the RTL, so a run on a netlist, which never sets the define,
  // leaves them out.
`ifdef LINK_RESET_COPIES
  for (genvar i = 0; i < 6; i++) begin : g_copy
    assign copy_seen[i] = dut.u_status.g_toggle[i].u_sync.stage2;
    assign copy_last[i] = dut.u_status.g_toggle[i].last;
    assign copy_reset_n[i] = dut.u_status.g_toggle[i].u_sync.rst_n;

    always @(hold_seen[i])
      case (hold_seen[i])
        HOLD_SET: force dut.u_status.g_toggle[i].u_sync.stage2 = 1'b1;
        HOLD_CLOCK: release dut.u_status.g_toggle[i].u_sync.stage2;
        HOLD_RESET: begin
          force dut.u_status.g_toggle[i].u_sync.stage2 = 1'b0;
          release dut.u_status.g_toggle[i].u_sync.stage2;
        end
        default: begin
        end
      endcase

    always @(hold_last[i])
      case (hold_last[i])
        HOLD_SET: force dut.u_status.g_toggle[i].last = 1'b1;
        HOLD_CLOCK: release dut.u_status.g_toggle[i].last;
        HOLD_RESET: begin
          force dut.u_status.g_toggle[i].last = 1'b0;
          release dut.u_status.g_toggle[i].last;
        end
        default: begin
        end
      endcase
  end
`else
  assign copy_seen = '0;
  assign copy_last = '0;
  assign copy_reset_n = '1;
`endif

  // the toggles whose copies a link's reset skews
  function automatic bit [5:0] skewed_toggles(int link);
    bit [5:0] toggles;
    if (`LINK_RESET_SKEW == 0)
      return '0;
    toggles = (link == 0) ? 6'b000101 : 6'b001000;
    if (`LINK_RESET_SKEW_TOGGLE >= 0)
      toggles &= 6'b1 << `LINK_RESET_SKEW_TOGGLE;
    return toggles;
  endfunction

  task automatic hold_copies(bit [5:0] toggles, int late);
    for (int i = 0; i < 6; i++)
      if (toggles[i]) begin
        if (copy_seen[i] !== 1'b1 || copy_last[i] !== 1'b1)
          fail($sformatf("bench: the copies of error toggle %0d hold %b and %b before the link reset, not 1",
                         i, copy_seen[i], copy_last[i]));
        if (late == COPY_SYNC)
          hold_seen[i] = HOLD_SET;
        else
          hold_last[i] = HOLD_SET;
      end
  endtask

  task automatic end_hold(bit [5:0] toggles, int late);
    realtime start;
    realtime edge_at;
    start = $realtime;
    edge_at = -1.0;
    fork
      begin
        fork
          begin
            @(posedge clk_pll);
            edge_at = $realtime;
          end
          #(RESET_SKEW);
        join_any
        disable fork;
      end
    join
    if (edge_at < 0.0)
      fail($sformatf("bench: no clk_pll edge within %0d ps of the link reset", `LINK_RESET_SKEW));
    for (int i = 0; i < 6; i++)
      if (toggles[i]) begin
        if (copy_reset_n[i] !== 1'b0)
          fail($sformatf("bench: the reset of error toggle %0d's copies is not asserted", i));
        if ({copy_seen[i], copy_last[i]} !== (late == COPY_SYNC ? 2'b10 : 2'b01))
          fail($sformatf("bench: the copies of error toggle %0d hold %b and %b within the skew", i,
                         copy_seen[i], copy_last[i]));
        if (late == COPY_SYNC)
          hold_seen[i] = (edge_at == $realtime) ? HOLD_CLOCK : HOLD_RESET;
        else
          hold_last[i] = (edge_at == $realtime) ? HOLD_CLOCK : HOLD_RESET;
        skewed_resets[i][late]++;
      end
    if (edge_at - start < edge_least)
      edge_least = edge_at - start;
    if (edge_at - start > edge_most)
      edge_most = edge_at - start;

    #(0.001);
    for (int i = 0; i < 6; i++)
      if (toggles[i] && (copy_seen[i] !== 1'b0 || copy_last[i] !== 1'b0))
        fail($sformatf("bench: the copies of error toggle %0d hold %b and %b after the skew", i,
                       copy_seen[i], copy_last[i]));
    if (verbose)
      $display("%0.1f ns: toggles %b, %s late, clk_pll edge %0.3f ns after the link reset", $realtime, toggles,
               late == COPY_SYNC ? "synchronizer" : "last", edge_at - start);
  endtask

  task automatic link_reset_round(int link, int round, int frame);
    int flag;
    realtime phase;
    realtime deadline;
    realtime period;
    bit [5:0] toggles;
    int late;
    flag = (link == 0) ? 0 : 1;
    wait_position(frame, 0, 100);
    if (!sts_lock[link])
      fail($sformatf("bench: %s is not locked at the start of round %0d", fronts[link].name, round));
    break_lock(link, 6, 1);
    deadline = $realtime + 2000.0;
    while (!(sts_err[flag] && (link == 1 || sts_err[3])) && $realtime < deadline)
      @(posedge clk_pll);
    if (!sts_err[flag] || (link == 0 && !sts_err[3]))
      fail($sformatf("bench: round %0d left sts_err at %b before the clear", round, sts_err));
    reset_core(400.0);
    #(200.0);

    phase = (real'(round) + 0.5) * pll_period / real'(RESET_ROUNDS);
    @(posedge clk_pll);

    // with skew, the reset asserts just ahead of the next clk_pll edge
    toggles = skewed_toggles(link);
    late = (`LINK_RESET_SKEW_LATE >= 0) ? `LINK_RESET_SKEW_LATE : round % 2;
    if (toggles != 0) begin
      period = $realtime;
      @(posedge clk_pll);
      period = $realtime - period;
      phase = period - (real'(round / 2) + 0.5) / real'(RESET_ROUNDS / 2) * RESET_SKEW;
    end

    #(phase);
    err_rule[2] = ERR_FREE;
    if (toggles != 0)
      hold_copies(toggles, late);
    assert_link_reset(link);
    if (toggles != 0)
      end_hold(toggles, late);
    #(100.0 + rng.below(200));
    release_link_reset(link);
    deadline = $realtime + (SEARCH_WAIT + 200) * LINK_PERIOD;
    while (!sts_lock[link] && $realtime < deadline)
      @(posedge clk_pll);
    if (!sts_lock[link])
      fail($sformatf("bench: %s did not lock again after its reset in round %0d", fronts[link].name, round));
    repeat (4)
      @(posedge clk_pll);
    if (sts_err[flag] || (link == 0 && sts_err[3] && err_rule[3] == ERR_CLEAR))
      fail($sformatf("sts_err is %b after %s alone in round %0d", sts_err, link == 0 ? "rst_la_n" : "rst_lb_n",
                     round));
    if (verbose)
      $display("%0.1f ns: round %0d of %s, reset asserted %0.3f ns after a clk_pll edge, sts_err %b", $realtime,
               round, link == 0 ? "rst_la_n" : "rst_lb_n", phase, sts_err);
  endtask

  task automatic test_link_reset_flags();
    if (`LINK_RESET_SKEW != 0 && (`LINK_RESET_SKEW < RESET_ROUNDS || RESET_SKEW >= pll_period))
      fail($sformatf("bench: LINK_RESET_SKEW=%0d ps is not between %0d ps and one clk_pll period", `LINK_RESET_SKEW,
                     RESET_ROUNDS));
    if (!(`LINK_RESET_SKEW_TOGGLE inside {-1, 0, 2, 3}) || !(`LINK_RESET_SKEW_LATE inside {-1, 0, 1}))
      fail("bench: LINK_RESET_SKEW_TOGGLE must be 0, 2 or 3 and LINK_RESET_SKEW_LATE 0 or 1");
    ready_startup = 4;
    prepare(0);
    for (int frame = 1; frame <= RESET_ROUNDS; frame++)
      source.add_packet(frame, REG_CTRL, 16'h00C7, 1);
    start_up();
    for (int round = 0; round < RESET_ROUNDS; round++)
      link_reset_round(0, round, round + 1);
    for (int round = 0; round < RESET_ROUNDS; round++)
      link_reset_round(1, round, RESET_ROUNDS + round + 1);
    wait_position(2 * RESET_ROUNDS + 2, 1, 200);
    for (int i = 0; i < 6; i++)
      if (skewed_resets[i][COPY_SYNC] + skewed_resets[i][COPY_LAST] > 0)
        $display("bench: error toggle %0d, copies reset %0d ps apart: %0d link resets with the synchronizer late, %0d with last late",
                 i, `LINK_RESET_SKEW, skewed_resets[i][COPY_SYNC], skewed_resets[i][COPY_LAST]);
    if (`LINK_RESET_SKEW > 0)
      $display("bench: clk_pll edges %0.3f to %0.3f ns after the link reset", edge_least, edge_most);
  endtask

  // The host commits a first set in frame 1's VS lines and starts its next group in frame 2 at
  // the earliest point that the interface allows after VS rises at link A, while ppi_ready holds
  // the burst of frame 1's last line from cycle COMMIT_READY_FROM of that line (200 by default)
  // to cycle 400 of frame 2's first line. The group's commit comes in frame 2's last VS line.
  // Frame 2 must be built from the first set alone and frame 3 from the second, and the held
  // burst from frame 1's own set, which frame 0 commits. With COMMIT_READY_GAP=N, ppi_ready is
  // low in one burst cycle of every N from frame 1 to frame 3 instead, so that bursts outlast
  // lines.
  task automatic test_commit_ready();
    register_set defaults;
    register_set earlier;
    register_set first;
    register_set second;
    int gap;
    int from;
    int last_line;
    int expected;
    bit start_in_mode_b;
    video_format format;
    start_in_mode_b = 0;
    gap = 0;
    from = 200;
`ifdef COMMIT_READY_B
    start_in_mode_b = 1;
`endif
`ifdef COMMIT_READY_GAP
    gap = `COMMIT_READY_GAP;
`endif
`ifdef COMMIT_READY_FROM
    from = `COMMIT_READY_FROM;
`endif
    format_a.vs_lines = 3;
    format_b.vs_lines = 3;
    format = start_in_mode_b ? format_b : format_a;
    last_line = format.frame_lines() - 1;
    prepare(start_in_mode_b);
    source.packet_start = 0;

    defaults = new();
    defaults.name = "the defaults";
    foreach (defaults.value[a])
      defaults.value[a] = register_default(a);
    earlier = new();
    earlier.name = "frame 1's set";
    earlier.value = defaults.value;
    earlier.value[REG_HSA] = 16'd40;
    earlier.value[REG_DT_PIXEL] = 16'h0024;
    earlier.value[REG_BLANK_DT] = 16'h000A;
    earlier.value[REG_CTRL] = 16'h0083;
    first = new();
    first.name = "the first set";
    first.value = earlier.value;
    first.value[REG_HSA] = 16'd10;
    first.value[REG_CTRL] = 16'h0003;
    second = new();
    second.name = "the second set";
    second.value = first.value;
    second.value[REG_HSA] = 16'd77;
    second.value[REG_CMD_COUNT] = 16'd3;
    second.value[REG_CTRL] = 16'h0007;
    board.sets.push_back(defaults);
    board.sets.push_back(earlier);
    board.sets.push_back(first);
    board.sets.push_back(second);

    source.add_idle_until(0, 24);
    write_register(0, REG_HSA, 16'd40);
    write_register(0, REG_DT_PIXEL, 16'h0024);
    write_register(0, REG_BLANK_DT, 16'h000A);
    write_register(0, REG_CTRL, CTRL_COMMIT | 16'h0083);
    source.add_idle_until(1, 24);
    write_register(1, REG_HSA, 16'd10);
    write_register(1, REG_CTRL, CTRL_COMMIT | 16'h0003);
    source.add_idle_until(2, GROUP_START);
    write_register(2, REG_HSA, 16'd77);
    write_register(2, REG_CMD_COUNT, 16'd3);
    source.add_idle_until(2, (format.vs_lines - 1) * format.line_cycles + 100);
    write_register(2, REG_CTRL, CTRL_COMMIT | 16'h0007);
    start_up();

    if (gap > 0) begin
      wait_position(1, 0, 0);
      ready_gap = gap;
    end else begin
      wait_position(1, last_line, from);
      ready_low_from = $realtime;
      ready_low_until = 1.0e12;
    end

    // One burst must run without a break from VS rising to past the commit point, before which
    // the frame's own burst cannot start.
    wait_position(2, 0, 0);
    while (!reached(2, 0, 60)) begin
      if (ppi_req == 0)
        fail("bench: no burst is held over frame 2's start");
      @(posedge clk_pll);
    end
    if (gap > 0) begin
      wait_position(3, 1, 0);
      ready_gap = 0;
    end else begin
      wait_position(2, 0, 400);
      ready_low_until = $realtime;
    end

    wait_position(4, 1, 200);
    while (board.burst_pending())
      @(posedge clk_pll);
    for (int frame = 0; frame <= 4; frame++) begin
      expected = frame < 2 ? 1 << frame : frame == 2 ? 4 : 8;
      if (!board.frame_sets.exists(frame))
        fail($sformatf("no burst of frame %0d was checked against the register sets", frame));
      if (board.frame_sets[frame] != expected)
        fail($sformatf("frame %0d was built from %s, expected %s", frame,
                       board.set_names(board.frame_sets[frame]), board.set_names(expected)));
      $display("bench: frame %0d was built from %s", frame, board.set_names(expected));
    end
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
      "deskew_window": begin
        watchdog_ns = 9.0e6;
        test_deskew_window();
      end
      "deskew_wrap": begin
        watchdog_ns = 600000.0;
        test_deskew_wrap();
      end
      "core_reset_b": begin
        watchdog_ns = 4000000.0;
        test_core_reset_b();
      end
      "link_reset_flags": begin
        watchdog_ns = 1800000.0;
        test_link_reset_flags();
      end
      "picker_edge": begin
        watchdog_ns = 40000.0 + 2.0 * `PICKER_RESETS * 1200 * LINK_PERIOD;
        test_picker_edge();
      end
      "picker_clear": begin
        watchdog_ns = 40000.0 + 2.0 * CLEAR_RESETS * 1200 * LINK_PERIOD;
        test_picker_clear();
      end
      "lock_slip": begin
        watchdog_ns = 100000.0 + `LOCK_SLIP_RELOCKS * 20000 * LINK_PERIOD;
        test_lock_slip();
      end
      "commit_ready": begin
        watchdog_ns = 1400000.0;
        test_commit_ready();
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule


