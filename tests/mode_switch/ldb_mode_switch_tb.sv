// Mode switch under traffic, checked on clk_core
`timescale 1ns/1ps

// The probe is the functional input of the core root's test mux, which is
// clk_core as it leaves the switch. Synthesis flattens the hierarchy into
// escaped instance names, so a netlist run defines LDB_NETLIST. A timed run
// defines LDB_CORE_PINS and takes a pin map traced from the netlist. The map
// probes one register clock pin behind every leaf of the clk_core tree for
// the phase check, and one of them for the switch checks.
`ifndef LDB_CORE_CLOCK
`ifdef LDB_CORE_PINS
`define LDB_CORE_CLOCK u_pins.main_pin
`elsif LDB_NETLIST
`define LDB_CORE_CLOCK dut.\u_clock_hub.u_tmux_core .A0
`else
`define LDB_CORE_CLOCK dut.u_clock_hub.u_tmux_core.A0
`endif
`endif

module ldb_mode_switch_tb;

  // clocks
  localparam real PLL_PERIOD = 8.333;
  localparam real LINK_PERIOD = 13.468;
  localparam real TST_PERIOD = 40.0;

  // The resets fall at 1 ns, because an asynchronous reset acts on its edge
  // and clk_lb may never run. Clocks start after that.
  localparam real RESET_START = 1.0;
  localparam real CLOCK_START = 2.0;

  // limits
  localparam real MIN_PHASE = 4.0;
  localparam real SWITCH_LIMIT = 16 * LINK_PERIOD;
  localparam real STOPPED_LIMIT = 16 * PLL_PERIOD;

  parameter int SWITCHES = 20;
  parameter int STOP_ROUNDS = 4;
  parameter int FLAG_ROUNDS = 8;

  // A frame takes 5.4 us and a mode_a burst at least 12 us, so gaps up to
  // 12 us let most switches find a burst under way.
  parameter real GAP_MIN = 300.0;
  parameter real GAP_MAX = 12000.0;
  parameter real LOCK_LIMIT = 100000.0;

  // An output edge belongs to a source clock when it follows that clock's
  // pin edge by the source's measured delay to the probe, give or take this
  // much. The delays are measured after reset, with each source selected in
  // turn, and are zero in a zero-delay run. The switch's AND-OR output cell
  // passes clk_pll 0.05 ns later on its falling edge while a clk_la stopped
  // high holds the cell's other AND input (0.199 against 0.149 ns in the slow
  // SDF), so the window is twice that.
  parameter real EDGE_WINDOW = 0.1;
  parameter int  DELAY_EDGES = 32;
  parameter real SETTLE_TIME = 2000.0;

  typedef enum int {PLL, LA} source_t;
  typedef enum int {RUNNING, LA_STOPPED, FROM_RESTART} kind_t;

  // dut ports
  logic         clk_la = 1'b0;
  logic         clk_lb = 1'b0;
  logic         clk_pll = 1'b0;
  logic         clk_tst = 1'b0;
  logic [139:0] la_smp;
  logic [139:0] lb_smp;
  logic [24:0]  la_code;
  logic [24:0]  lb_code;
  logic [31:0]  ppi_data;
  logic [3:0]   ppi_req;
  logic [3:0]   ppi_lane_en;
  logic         ppi_clk_req;
  logic         ppi_ready = 1'b0;
  logic         rst_la_n = 1'b1;
  logic         rst_lb_n = 1'b1;
  logic         rst_core_n = 1'b1;
  logic         mode_sel = 1'b0;
  logic [1:0]   sts_lock;
  logic [3:0]   sts_err;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  hazelnut_ldb dut (.*);

  // source clocks
  real pll_rise = -1.0e6;
  real pll_fall = -1.0e6;
  real la_rise = -1.0e6;
  real la_fall = -1.0e6;
  bit  la_running = 1'b1;
  real la_restart_time;

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 1000000)) / 1.0e6;
  endfunction

  initial begin
    #(CLOCK_START + random_ns(0.0, PLL_PERIOD));
    forever begin
      pll_rise = $realtime;
      clk_pll = 1'b1;
      #4.166;
      pll_fall = $realtime;
      clk_pll = 1'b0;
      #4.167;
    end
  end

  // clk_la holds its level while stopped and restarts with an edge at the
  // moment the test sets la_running again.
  initial begin
    #(CLOCK_START + random_ns(0.0, LINK_PERIOD));
    forever begin
      if (!la_running) begin
        wait (la_running);
      end
      if (clk_la) begin
        la_fall = $realtime;
      end else begin
        la_rise = $realtime;
      end
      clk_la = ~clk_la;
      #(LINK_PERIOD / 2);
    end
  end

  real lb_rise = -1.0e6;
  real lb_fall = -1.0e6;
  bit  lb_running = 1'b1;

  initial begin
    #(CLOCK_START + random_ns(0.0, LINK_PERIOD));
    forever begin
      if (!lb_running) begin
        wait (lb_running);
      end
      if (clk_lb) begin
        lb_fall = $realtime;
      end else begin
        lb_rise = $realtime;
      end
      clk_lb = ~clk_lb;
      #(LINK_PERIOD / 2);
    end
  end

  initial begin
    #(CLOCK_START);
    forever begin
      clk_tst = ~clk_tst;
      #(TST_PERIOD / 2);
    end
  end

  // link traffic
  // The lanes of each link are skewed by under two samples, and link B is
  // placed half a bit away from link A.
  ldb_link_source #(
    .PHASE ('{1.2, 1.5, 1.0, 1.7, 1.3})
  ) u_source_a (
    .clk  (clk_la),
    .code (la_code),
    .smp  (la_smp),
    .hs   (),
    .vs   (),
    .de   ()
  );

  ldb_link_source #(
    .PHASE ('{3.1, 2.8, 3.4, 3.0, 3.2})
  ) u_source_b (
    .clk  (clk_lb),
    .code (lb_code),
    .smp  (lb_smp),
    .hs   (),
    .vs   (),
    .de   ()
  );

  wire core_clock = `LDB_CORE_CLOCK;

  always @(negedge core_clock) begin
    ppi_ready <= $urandom_range(0, 1);
  end

  int bursts = 0;

  always @(posedge (|ppi_req)) begin
    bursts++;
  end

  // switch bookkeeping
  bit      monitoring = 1'b0;
  bit      switching = 1'b0;
  bit      have_selected = 1'b0;
  source_t selected = PLL;
  source_t target = PLL;
  real     switch_start;
  real     last_latency;
  int      errors = 0;

  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real longest_to_a = 0.0;
  real longest_to_b = 0.0;
  real longest_to_a_stopped = 0.0;
  real longest_to_b_restart = 0.0;
  real longest_resume = 0.0;
  int  switches_to_a = 0;
  int  switches_to_b = 0;
  int  random_switches = 0;
  int  busy_to_a = 0;
  int  busy_to_b = 0;
  int  cases_passed = 0;
  int  cases_failed = 0;
  bit [7:0] pll_bins = '0;
  bit [7:0] la_bins = '0;

  function automatic string source_name(source_t source);
    return source == PLL ? "clk_pll" : "clk_la";
  endfunction

  // source pin to probe, indexed by source
  real delay_rise [2] = '{0.0, 0.0};
  real delay_fall [2] = '{0.0, 0.0};

  function automatic real offset(source_t source, bit rising, real now);
    real edge_time;
    if (source == PLL) begin
      edge_time = rising ? pll_rise : pll_fall;
    end else begin
      edge_time = rising ? la_rise : la_fall;
    end
    return now - edge_time;
  endfunction

  function automatic bit aligned(source_t source, bit rising, real now);
    real expected;
    expected = rising ? delay_rise[source] : delay_fall[source];
    return offset(source, rising, now) >= expected - EDGE_WINDOW && offset(source, rising, now) <= expected + EDGE_WINDOW;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 100) begin
      $error("%0.3f ns: %s", $realtime, message);
    end else if (errors == 101) begin
      $display("mode_switch: further errors are counted but not shown");
    end
  endfunction

  // output clock monitor
  logic last_level = 1'bx;
  real  last_edge = 0.0;

  always @(core_clock) begin
    real now;
    real phase;
    bit  rising;
    bit  old_ok;
    bit  new_ok;
    now = $realtime;
    rising = core_clock === 1'b1;
    phase = now - last_edge;

    if (monitoring && $isunknown(core_clock)) begin
      fail("clk_core is unknown");
    end

    if (monitoring && !$isunknown(core_clock) && !$isunknown(last_level)) begin
      if (rising) begin
        if (phase < shortest_low) shortest_low = phase;
        if (phase < MIN_PHASE) fail($sformatf("low phase of %0.3f ns", phase));
      end else begin
        if (phase < shortest_high) shortest_high = phase;
        if (phase < MIN_PHASE) fail($sformatf("high phase of %0.3f ns", phase));
      end

      old_ok = have_selected && aligned(selected, rising, now);
      new_ok = switching && aligned(target, rising, now);
      if (switching && rising && new_ok && !old_ok) begin
        last_latency = now - switch_start;
        if (ppi_req !== '0) fail($sformatf("ppi_req is %b when the new clock starts", ppi_req));
        selected = target;
        have_selected = 1'b1;
        switching = 1'b0;
      end else if (!old_ok && !new_ok) begin
        // A clk_la stopped high is cut by the dead flag, on a clk_pll edge.
        if (!rising && selected == LA && !la_running && clk_la) begin
          $display("%0.3f ns: clk_core cut after clk_la stopped high", now);
        end else begin
          fail($sformatf("%s edge of clk_core matches no edge of %s", rising ? "rising" : "falling",
                         switching ? "either clock" : source_name(selected)));
        end
      end
    end

    last_level = core_clock;
    last_edge = now;
  end

  // Core reset windows, for the timing-check table of a timed run. While the
  // core is in reset its registers see their inputs change at any time, as
  // the reset reaches them with the tree's skew. A window opens when the
  // reset reaches either stage of the core's reset synchronizer, since the
  // first stage can clear ahead of the second and change its input (route_04:
  // 3 ps ahead at the fast corner, release 2.0's review: 43 ps).
`ifdef LDB_CORE_PINS
  wire core_reset_n = dut.\u_rst_core.stage2 ;
  wire core_reset_in_n = dut.\u_rst_core.stage2$_DFF_PP0_ .RESET_B;
  wire core_reset_first_n = dut.\u_rst_core.stage1$_DFF_PP0_ .RESET_B;
  int  window_file = 0;
  real reset_start = 0.0;
  bit  window_open = 1'b0;

  initial begin
    string path;
    if ($value$plusargs("reset_windows=%s", path)) window_file = $fopen(path, "w");
  end

  always @(negedge core_reset_in_n or negedge core_reset_first_n) begin
    if (core_reset_n !== 1'b0 && !window_open) begin
      reset_start = $realtime;
      window_open = 1'b1;
    end
  end

  always @(posedge core_reset_n) begin
    if (window_file != 0) $fdisplay(window_file, "%0.3f %0.3f", reset_start, $realtime);
    window_open = 1'b0;
  end

  final begin
    if (window_file != 0) $fclose(window_file);
  end

  // Status reset windows. The status flops on clk_pll are held in reset with
  // the core, and the clear of an sts_err flop changes its own D pin, which
  // takes the flop's Q, so an rst_core_n pulse can put that change inside the
  // setup window of the next clk_pll edge while the flop is still held (3
  // such misses at slow on the layout of commit 2e97b66). The lock
  // synchronizers' second stages take the same reset, and the clear of their
  // first stages can land inside their setup window in the same way (one
  // miss at slow on the layout of commit 209e84a). A window lasts while the
  // reset pin of any of these flops is low.
  wire status_reset_low = dut.\u_status.sts_err[0]$_DFF_PP0_ .RESET_B === 1'b0 ||
                          dut.\u_status.sts_err[1]$_DFF_PP0_ .RESET_B === 1'b0 ||
                          dut.\u_status.sts_err[2]$_DFF_PP0_ .RESET_B === 1'b0 ||
                          dut.\u_status.sts_err[3]$_DFF_PP0_ .RESET_B === 1'b0 ||
                          dut.\u_status.sts_lock[0]$_DFF_PP0_ .RESET_B === 1'b0 ||
                          dut.\u_status.sts_lock[1]$_DFF_PP0_ .RESET_B === 1'b0 ||
                          dut.\u_status.u_sync_lock_a.stage2$_DFF_PP0_ .RESET_B === 1'b0 ||
                          dut.\u_status.u_sync_lock_b.stage2$_DFF_PP0_ .RESET_B === 1'b0;
  int  status_window_file = 0;
  real status_start = 0.0;

  initial begin
    string path;
    if ($value$plusargs("status_windows=%s", path)) status_window_file = $fopen(path, "w");
  end

  always @(posedge status_reset_low) status_start = $realtime;

  always @(negedge status_reset_low) begin
    if (status_window_file != 0) $fdisplay(status_window_file, "%0.3f %0.3f", status_start, $realtime);
  end

  final begin
    if (status_window_file != 0) $fclose(status_window_file);
  end
`endif

  // register clock pins of a timed run
  // Each probe reports its edges here, with the level turned to that of
  // clk_core on an inverted leaf.
`ifdef LDB_CORE_PINS
  ldb_core_clock_pins u_pins ();
`endif

  real   pin_edge_time [int];
  logic  pin_level [int];
  int    pins_seen = 0;
  string shortest_high_pin = "";
  string shortest_low_pin = "";

  function automatic void pin_edge(int pin, string name, logic level, real now);
    real phase;
    if (!pin_level.exists(pin)) begin
      pins_seen++;
    end else if (monitoring) begin
      phase = now - pin_edge_time[pin];
      if ($isunknown(level)) begin
        fail($sformatf("clk_core is unknown at %s", name));
      end else if (!$isunknown(pin_level[pin]) && level !== pin_level[pin]) begin
        if (level) begin
          if (phase < shortest_low) begin
            shortest_low = phase;
            shortest_low_pin = name;
          end
          if (phase < MIN_PHASE) fail($sformatf("low phase of %0.3f ns at %s", phase, name));
        end else begin
          if (phase < shortest_high) begin
            shortest_high = phase;
            shortest_high_pin = name;
          end
          if (phase < MIN_PHASE) fail($sformatf("high phase of %0.3f ns at %s", phase, name));
        end
      end
    end
    pin_edge_time[pin] = now;
    pin_level[pin] = level;
  endfunction

  // Offsets of DELAY_EDGES edges of each kind at the probe from the source's
  // pin edges, with only that source selected. They must agree to within
  // EDGE_WINDOW, or the probe does not follow the source alone.
  task automatic measure_delay(source_t source);
    real rise_low = 1.0e9;
    real rise_high = -1.0e9;
    real fall_low = 1.0e9;
    real fall_high = -1.0e9;
    real half_period;
    half_period = (source == PLL ? PLL_PERIOD : LINK_PERIOD) / 2;
    repeat (2 * DELAY_EDGES) begin
      real start;
      real now_offset;
      start = $realtime;
      fork
        @(core_clock);
        #(4 * half_period);
      join_any
      disable fork;
      if ($realtime - start >= 4 * half_period) begin
        fail($sformatf("clk_core stopped while measuring the %s delay", source_name(source)));
        return;
      end
      if ($isunknown(core_clock)) begin
        fail($sformatf("clk_core is unknown while measuring the %s delay", source_name(source)));
        return;
      end
      now_offset = offset(source, core_clock, $realtime);
      if (core_clock) begin
        rise_low = now_offset < rise_low ? now_offset : rise_low;
        rise_high = now_offset > rise_high ? now_offset : rise_high;
      end else begin
        fall_low = now_offset < fall_low ? now_offset : fall_low;
        fall_high = now_offset > fall_high ? now_offset : fall_high;
      end
    end
    $display("mode_switch: %s to clk_core probe %0.3f to %0.3f ns rising, %0.3f to %0.3f ns falling",
             source_name(source), rise_low, rise_high, fall_low, fall_high);
    if (rise_high - rise_low > EDGE_WINDOW || fall_high - fall_low > EDGE_WINDOW ||
        rise_low < 0.0 || fall_low < 0.0 || rise_high > half_period || fall_high > half_period) begin
      fail($sformatf("clk_core does not follow %s alone", source_name(source)));
    end
    delay_rise[source] = (rise_low + rise_high) / 2;
    delay_fall[source] = (fall_low + fall_high) / 2;
  endtask

  // test steps
  task automatic random_gap();
    #(random_ns(GAP_MIN, GAP_MAX));
  endtask

  task automatic note_phase();
    int pll_bin;
    int la_bin;
    pll_bin = int'($floor(($realtime - pll_rise) / PLL_PERIOD * 8.0));
    la_bin = int'($floor(($realtime - la_rise) / LINK_PERIOD * 8.0));
    if (pll_bin >= 0 && pll_bin < 8) pll_bins[pll_bin] = 1'b1;
    if (la_running && la_bin >= 0 && la_bin < 8) la_bins[la_bin] = 1'b1;
  endtask

  task automatic wait_switch(real limit, string name);
    fork
      wait (!switching);
      #(4 * SWITCH_LIMIT);
    join_any
    disable fork;
    if (switching) begin
      fail($sformatf("%s: no edge of %s at clk_core after %0.1f ns", name, source_name(target),
                     $realtime - switch_start));
      switching = 1'b0;
      selected = target;
      return;
    end
    $display("%0.3f ns: %s took %0.3f ns (limit %0.3f)", $realtime, name, last_latency, limit);
    if (last_latency > limit) begin
      fail($sformatf("%s took %0.3f ns, over %0.3f ns", name, last_latency, limit));
    end
  endtask

  task automatic switch_mode(source_t new_source);
    kind_t kind;
    real   limit;
    int    errors_before;
    errors_before = errors;
    kind = la_running ? RUNNING : (new_source == PLL ? LA_STOPPED : FROM_RESTART);
    if (kind == RUNNING) begin
      note_phase();
      if (ppi_req != '0 && new_source == LA) busy_to_b++;
      if (ppi_req != '0 && new_source == PLL) busy_to_a++;
    end
    target = new_source;
    limit = kind == LA_STOPPED ? STOPPED_LIMIT : SWITCH_LIMIT;
    switch_start = $realtime;
    switching = 1'b1;
    mode_sel = new_source == LA;
    if (kind == FROM_RESTART) begin
      return;
    end
    wait_switch(limit, new_source == LA ? "switch to mode_b" : "switch to mode_a");
    if (kind == LA_STOPPED) begin
      if (last_latency > longest_to_a_stopped) longest_to_a_stopped = last_latency;
    end else if (new_source == LA) begin
      switches_to_b++;
      if (last_latency > longest_to_b) longest_to_b = last_latency;
    end else begin
      switches_to_a++;
      if (last_latency > longest_to_a) longest_to_a = last_latency;
    end
    if (errors == errors_before) cases_passed++;
    else cases_failed++;
  endtask

  task automatic stop_link_a(bit level);
    if (level) begin
      @(posedge clk_la);
    end else begin
      @(negedge clk_la);
    end
    la_running = 1'b0;
    $display("%0.3f ns: clk_la stopped %s", $realtime, level ? "high" : "low");
  endtask

  task automatic restart_link_a();
    la_restart_time = $realtime;
    la_running = 1'b1;
    $display("%0.3f ns: clk_la restarted", $realtime);
  endtask

  // clk_la stops in mode_b and restarts in mode_b: clk_core must resume
  // without a short pulse.
  task automatic restart_in_mode_b(bit level);
    int  errors_before;
    real resume;
    errors_before = errors;
    stop_link_a(level);
    #(random_ns(150.0, 400.0));
    restart_link_a();
    fork
      @(posedge core_clock);
      #(4 * SWITCH_LIMIT);
    join_any
    disable fork;
    resume = $realtime - la_restart_time;
    $display("%0.3f ns: clk_core resumed %0.3f ns after the restart (limit %0.3f)", $realtime, resume, SWITCH_LIMIT);
    if (resume > SWITCH_LIMIT) fail($sformatf("clk_core resumed %0.3f ns after clk_la restarted", resume));
    if (resume > longest_resume) longest_resume = resume;
    random_gap();
    if (errors == errors_before) cases_passed++;
    else cases_failed++;
  endtask

  // clk_la stops in mode_b, the block switches to mode_a, and clk_la then
  // restarts: none of its pulses may reach clk_core.
  task automatic stop_then_switch_to_a(bit level);
    int errors_before;
    errors_before = errors;
    stop_link_a(level);
    #(random_ns(150.0, 400.0));
    switch_mode(PLL);
    #(random_ns(50.0, 400.0));
    restart_link_a();
    random_gap();
    if (errors == errors_before) cases_passed++;
    else cases_failed++;
    switch_mode(LA);
    random_gap();
  endtask

  // A switch to mode_b while clk_la is stopped waits for clk_la, so its
  // time is counted from the restart.
  task automatic switch_to_b_while_stopped(bit level);
    int errors_before;
    errors_before = errors;
    stop_link_a(level);
    #(random_ns(150.0, 400.0));
    switch_mode(LA);
    #(random_ns(200.0, 600.0));
    restart_link_a();
    switch_start = la_restart_time;
    wait_switch(SWITCH_LIMIT, "switch to mode_b after the restart");
    if (last_latency > longest_to_b_restart) longest_to_b_restart = last_latency;
    random_gap();
    if (errors == errors_before) cases_passed++;
    else cases_failed++;
  endtask

  // Lone link resets after a flag was set and cleared, in mode_a. The link's
  // clock lane breaks, so that the link unlocks, relocks and sets its flag
  // (sts_err[0] for link A, sts_err[1] for link B). An rst_core_n pulse clears
  // the flags, and the link's reset is then pulsed alone, at a phase against
  // clk_pll that steps from round to round. Until the link has locked again,
  // neither flag may be set.
  //
  // The pulses are placed so that a timed run sees only the checks that the
  // resets' own crossings make. A link reset is asserted 3 ns after a rising
  // edge of its clock, which then holds high until 7 ns after the assertion,
  // so the link's flops see no edge until the reset's effects have settled
  // (the stop is far shorter than the four clk_pll cycles that mark a clock
  // dead). The reset is asserted 1.5 to 4.5 ns after a rising edge of clk_pll and
  // released 2.5 to 7.5 ns after one, which keeps the clk_pll flops that it
  // reaches clear of their edges: it clears the status copies 2.3 ns after the
  // pin at slow, and a clear 0.3 ns ahead of an edge reads as a setup miss on
  // the flops that it clears. The case therefore checks the crossings at the
  // release, not a clear that meets a clk_pll edge. rst_core_n changes 4.1 to
  // 4.7 ns after a clk_pll rising edge and 1.5 to 10 ns after each link
  // clock's. Its assertion clears the clock switch's clk_pll enable about 3 ns
  // after the pin at slow, and 5.0 to 5.6 ns put that clear inside the clock
  // gate's setup window of the next edge.
  int  flag_rounds_passed = 0;
  bit  watch_link_flags = 1'b0;

  always @(posedge clk_pll) begin
    if (watch_link_flags && sts_err[1:0] !== 2'b00) begin
      fail($sformatf("sts_err is %b after a lone link reset", sts_err));
      watch_link_flags = 1'b0;
    end
  end

  function automatic real distance(real a, real b);
    return a > b ? a - b : b - a;
  endfunction

  // time since the last clk_pll rising edge before a point in time
  function automatic real pll_offset(real at);
    real since;
    since = at - pll_rise;
    return since - PLL_PERIOD * $floor(since / PLL_PERIOD);
  endfunction

  function automatic real link_offset(real last_rise, real at);
    real since;
    since = at - last_rise;
    return since - LINK_PERIOD * $floor(since / LINK_PERIOD);
  endfunction

  function automatic bit core_reset_slot();
    return distance(pll_offset($realtime), 4.4) <= 0.3 &&
           link_offset(la_rise, $realtime) >= 1.5 && link_offset(la_rise, $realtime) <= 10.0 &&
           link_offset(lb_rise, $realtime) >= 1.5 && link_offset(lb_rise, $realtime) <= 10.0;
  endfunction

  task automatic wait_core_reset_slot();
    real deadline;
    deadline = $realtime + 20000.0;
    while (!core_reset_slot() && $realtime < deadline) begin
      #0.05;
    end
    if (!core_reset_slot()) fail("no time found for an rst_core_n edge");
  endtask

  task automatic wait_lock(int link, bit value, real limit, string what);
    real deadline;
    deadline = $realtime + limit;
    while (sts_lock[link] !== value && $realtime < deadline) begin
      @(posedge clk_pll);
    end
    if (sts_lock[link] !== value) begin
      fail($sformatf("sts_lock[%0d] not %b %0.1f ns after %s", link, value, limit, what));
    end
  endtask

  task automatic clear_flags();
    wait_core_reset_slot();
    rst_core_n = 1'b0;
    #(random_ns(80.0, 160.0));
    wait_core_reset_slot();
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_pll);
    if (sts_err !== 4'b0000) fail($sformatf("sts_err is %b after the rst_core_n pulse", sts_err));
    wait_lock(0, 1'b1, LOCK_LIMIT, "the rst_core_n pulse");
    wait_lock(1, 1'b1, LOCK_LIMIT, "the rst_core_n pulse");
  endtask

  // A reset of one link alone, asserted assert_offset after a clk_pll rising
  // edge (1.5 to 4.5 ns).
  task automatic lone_link_reset(int link, real assert_offset);
    real asserted;
    int  edges;
    edges = 0;
    do begin
      if (link == 0) begin
        @(posedge clk_la);
      end else begin
        @(posedge clk_lb);
      end
      edges++;
    end while (distance(pll_offset($realtime + 3.0), assert_offset) > 0.2 && edges < 2000);
    if (edges == 2000) fail($sformatf("no link %s edge found %0.3f ns ahead of the reset", link == 0 ? "A" : "B",
                                      assert_offset));
    if (link == 0) begin
      la_running = 1'b0;
    end else begin
      lb_running = 1'b0;
    end
    #3.0;
    asserted = $realtime;
    if (link == 0) begin
      rst_la_n = 1'b0;
    end else begin
      rst_lb_n = 1'b0;
    end
    #1.0;
    while (pll_offset($realtime) < 2.5 || pll_offset($realtime) > 7.5) begin
      #0.05;
    end
    if (link == 0) begin
      rst_la_n = 1'b1;
    end else begin
      rst_lb_n = 1'b1;
    end
    if ($realtime < asserted + 7.0) begin
      #(asserted + 7.0 - $realtime);
    end
    if (link == 0) begin
      la_running = 1'b1;
    end else begin
      lb_running = 1'b1;
    end
  endtask

  task automatic flag_round(int link, int round);
    int  errors_before;
    int  flag;
    real deadline;
    errors_before = errors;
    flag = link == 0 ? 0 : 1;
    wait_lock(link, 1'b1, LOCK_LIMIT, "the previous step");

    // unlock, relock and set the link's flag
    if (link == 0) begin
      @(posedge clk_la);
      u_source_a.bad_clock_words = 6;
    end else begin
      @(posedge clk_lb);
      u_source_b.bad_clock_words = 6;
    end
    deadline = $realtime + 300 * LINK_PERIOD;
    while (!sts_err[flag] && $realtime < deadline) begin
      @(posedge clk_pll);
    end
    if (!sts_err[flag]) fail($sformatf("sts_err[%0d] not set after link %s lost lock", flag, link == 0 ? "A" : "B"));
    repeat (20) @(posedge clk_pll);
    wait_lock(link, 1'b1, LOCK_LIMIT, "the broken clock lane");

    // clear, then the link's reset alone, watched until the link has locked again
    clear_flags();
    watch_link_flags = 1'b1;
    lone_link_reset(link, 1.5 + 3.0 * (real'(round) + 0.5) / real'(FLAG_ROUNDS));
    wait_lock(link, 1'b0, 40 * PLL_PERIOD, "its reset");
    wait_lock(link, 1'b1, LOCK_LIMIT, "its reset");
    repeat (8) @(posedge clk_pll);
    watch_link_flags = 1'b0;
    $display("%0.3f ns: link %s locked again after its reset alone, sts_err %b", $realtime, link == 0 ? "A" : "B",
             sts_err);
    if (errors == errors_before) begin
      cases_passed++;
      flag_rounds_passed++;
    end else begin
      cases_failed++;
    end
  endtask

  initial begin
    scan_in = $urandom;

    // reset and first clock
    #(RESET_START);
    rst_core_n = 1'b0;
    rst_la_n = 1'b0;
    rst_lb_n = 1'b0;
    #(random_ns(100.0, 200.0));
    rst_core_n = 1'b1;
    #(random_ns(10.0, 50.0));
    rst_la_n = 1'b1;
    rst_lb_n = 1'b1;

    // delays from the clock pins
    #(SETTLE_TIME);
    measure_delay(PLL);
    mode_sel = 1'b1;
    #(SETTLE_TIME);
    measure_delay(LA);
    mode_sel = 1'b0;
    #(SETTLE_TIME);
    selected = PLL;
    have_selected = 1'b1;
    monitoring = 1'b1;

    // lock of both links
    fork
      wait (sts_lock == 2'b11);
      #(LOCK_LIMIT);
    join_any
    disable fork;
    if (sts_lock != 2'b11) begin
      fail($sformatf("links not locked %0.1f ns after reset (sts_lock %b)", LOCK_LIMIT, sts_lock));
    end
    $display("%0.3f ns: both links locked", $realtime);
    random_gap();

    // switches with both clocks running
    repeat (SWITCHES) begin
      switch_mode(LA);
      random_gap();
      switch_mode(PLL);
      random_gap();
      random_switches++;
    end

    // clk_la stopped and restarted
    repeat (STOP_ROUNDS) begin
      switch_mode(LA);
      random_gap();
      stop_then_switch_to_a(1'b1);
      stop_then_switch_to_a(1'b0);
      restart_in_mode_b(1'b1);
      restart_in_mode_b(1'b0);
      switch_mode(PLL);
      random_gap();
      switch_to_b_while_stopped(1'b1);
      switch_mode(PLL);
      random_gap();
      switch_to_b_while_stopped(1'b0);
      switch_mode(PLL);
      random_gap();
    end

    // lone link resets in mode_a
    for (int round = 0; round < FLAG_ROUNDS; round++) begin
      flag_round(0, round);
      flag_round(1, round);
    end

    // results
    if (busy_to_a == 0 || busy_to_b == 0) begin
      fail("no switch each way met a PPI burst");
    end
    $display("mode_switch: %0d switches each way at random phase, %0d to mode_a and %0d to mode_b in all with both clocks running",
             random_switches, switches_to_a, switches_to_b);
    $display("mode_switch: %0d PPI bursts, %0d switches to mode_a and %0d to mode_b during a burst", bursts, busy_to_a, busy_to_b);
    $display("mode_switch: mode_sel phase bins hit: clk_pll %0d of 8, clk_la %0d of 8", $countones(pll_bins), $countones(la_bins));
    $display("mode_switch: shortest high phase %0.3f ns, shortest low phase %0.3f ns (limit %0.3f)", shortest_high, shortest_low, MIN_PHASE);
`ifdef LDB_CORE_PINS
    $display("mode_switch: phases at %0d register clock pins, shortest high at %s, shortest low at %s",
             pins_seen, shortest_high_pin, shortest_low_pin);
`endif
    $display("mode_switch: longest switch to mode_a %0.3f ns, to mode_b %0.3f ns (limit %0.3f)", longest_to_a, longest_to_b, SWITCH_LIMIT);
    $display("mode_switch: longest switch to mode_a with clk_la stopped %0.3f ns (limit %0.3f)", longest_to_a_stopped, STOPPED_LIMIT);
    $display("mode_switch: longest switch to mode_b after the clk_la restart %0.3f ns, longest resume in mode_b %0.3f ns (limit %0.3f)",
             longest_to_b_restart, longest_resume, SWITCH_LIMIT);
    $display("mode_switch: %0d of %0d lone link resets after a cleared flag set no flag",
             flag_rounds_passed, 2 * FLAG_ROUNDS);
    $display("mode_switch: %0d errors", errors);
    $display("cases: %0d passed, %0d failed", cases_passed, cases_failed);
    if (errors != 0) begin
      $fatal(1, "mode_switch FAILED");
    end
    $display("mode_switch PASSED");
    $finish;
  end

  initial begin
    #5.0e6;
    $fatal(1, "mode_switch: timed out");
  end

endmodule
