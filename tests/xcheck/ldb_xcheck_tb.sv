// Control outputs known after reset, in mode_a or mode_b (+mode_b)
`timescale 1ns/1ps

module ldb_xcheck_tb;

  localparam real PLL_PERIOD = 8.333;
  localparam real LINK_PERIOD = 13.468;
  localparam real TST_PERIOD = 40.0;

  // The resets fall at 1 ns, because an asynchronous reset acts on its edge
  // and clk_lb may never run. Clocks start after that.
  localparam real RESET_START = 1.0;
  localparam real CLOCK_START = 2.0;

  // Checks start this long after the last reset release. Values are checked
  // later, once the switch to mode_b and the core restart are over.
  localparam real SETTLE = 8 * LINK_PERIOD;
  localparam real VALUE_SETTLE = 60 * LINK_PERIOD;
  localparam real RUN_TIME = 20000.0;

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

  // In mode_b link B is idle and its clock stays stopped, so lb_code must be
  // set by the asynchronous reset alone. The links carry video, so they lock
  // and the packetizer sends bursts.
  //
  // A run from a random start state (+random_start) cannot show X. Its links
  // carry no transitions instead, nothing locks or votes, and every control
  // output must hold the value that the reset and the default registers give
  // it. In simulation an asynchronous reset acts only on its edge, and a
  // random start can leave a reset net low already, so this run asserts the
  // resets twice and clocks link B while its reset is low.
  bit mode_b;
  bit random_start;

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'($urandom_range(0, 1000000)) / 1.0e6;
  endfunction

  // clocks
  initial begin
    #(CLOCK_START + random_ns(0.0, PLL_PERIOD));
    forever begin
      clk_pll = 1'b1;
      #4.166;
      clk_pll = 1'b0;
      #4.167;
    end
  end

  initial begin
    #(CLOCK_START + random_ns(0.0, LINK_PERIOD));
    forever begin
      clk_la = ~clk_la;
      #(LINK_PERIOD / 2);
    end
  end

  initial begin
    #(CLOCK_START + random_ns(0.0, LINK_PERIOD));
    forever begin
      if (!mode_b || (random_start && !rst_lb_n)) begin
        clk_lb = ~clk_lb;
      end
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

  // link traffic and PPI
  logic [139:0] video_a;
  logic [139:0] video_b;

  ldb_link_source #(
    .PHASE ('{1.2, 1.5, 1.0, 1.7, 1.3})
  ) u_source_a (
    .clk  (clk_la),
    .code (la_code),
    .smp  (video_a),
    .hs   (),
    .vs   (),
    .de   ()
  );

  ldb_link_source #(
    .PHASE ('{3.1, 2.8, 3.4, 3.0, 3.2})
  ) u_source_b (
    .clk  (clk_lb),
    .code (lb_code),
    .smp  (video_b),
    .hs   (),
    .vs   (),
    .de   ()
  );

  assign la_smp = random_start ? '0 : video_a;
  assign lb_smp = random_start ? '0 : video_b;

  always @(negedge clk_pll) begin
    ppi_ready <= $urandom_range(0, 1);
  end

  // control outputs
  // ppi_data is payload that the transmitter reads only under ppi_req, and
  // it can carry SRAM words never written. scan_out is scan data for shift
  // mode. Neither counts as a control output.
  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"ppi_req", "ppi_clk_req", "ppi_lane_en", "sts_lock", "sts_err", "la_code", "lb_code"};
  int unknown_count [OUTPUTS];
  int wrong_count [OUTPUTS];
  int change_count [OUTPUTS];
  logic [24:0] last_value [OUTPUTS];
  real first_bad [OUTPUTS];

  function automatic logic [24:0] control_value(int index);
    case (index)
      0: return 25'(ppi_req);
      1: return 25'(ppi_clk_req);
      2: return 25'(ppi_lane_en);
      3: return 25'(sts_lock);
      4: return 25'(sts_err);
      5: return la_code;
      default: return lb_code;
    endcase
  endfunction

  function automatic logic [24:0] expected_value(int index);
    case (index)
      0: return 25'(4'b0000);
      1: return 25'(1'b1);
      2: return 25'(4'b0000);
      3: return 25'(2'b00);
      4: return 25'(4'b0000);
      default: return {5{5'd16}};
    endcase
  endfunction

  initial begin
    real release_time;
    real start;
    int samples;
    int failed;

    mode_b = $test$plusargs("mode_b");
    random_start = $test$plusargs("random_start");
    mode_sel = mode_b;
    scan_in = $urandom;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_count[i] = 0;
      wrong_count[i] = 0;
      change_count[i] = 0;
    end

    // resets
    #(RESET_START);
    for (int pulse = 0; pulse < (random_start ? 2 : 1); pulse++) begin
      if (pulse > 0) begin
        #(random_ns(500.0, 1000.0));
      end
      rst_core_n = 1'b0;
      rst_la_n = 1'b0;
      rst_lb_n = 1'b0;
      #(random_ns(100.0, 200.0));
      rst_core_n = 1'b1;
      #(random_ns(0.0, 50.0));
      rst_la_n = 1'b1;
      #(random_ns(0.0, 50.0));
      rst_lb_n = 1'b1;
    end
    release_time = $realtime;

    // sample every nanosecond
    #(SETTLE);
    start = $realtime;
    samples = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      last_value[i] = control_value(i);
    end
    while ($realtime < release_time + RUN_TIME) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(control_value(i))) begin
          if (unknown_count[i] == 0 && wrong_count[i] == 0) first_bad[i] = $realtime;
          unknown_count[i]++;
        end else if (random_start && $realtime >= release_time + VALUE_SETTLE && control_value(i) !== expected_value(i)) begin
          if (unknown_count[i] == 0 && wrong_count[i] == 0) first_bad[i] = $realtime;
          wrong_count[i]++;
        end
        if (control_value(i) !== last_value[i]) begin
          change_count[i]++;
          last_value[i] = control_value(i);
        end
      end
      samples++;
      #1.0;
    end

    // results
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("xcheck: %s %h at the end, %0d changes", names[i], control_value(i), change_count[i]);
      if (unknown_count[i] != 0 || wrong_count[i] != 0) begin
        failed++;
        $error("%s: %0d samples unknown, %0d wrong, the first %0.1f ns after the last reset release (now %h)", names[i],
               unknown_count[i], wrong_count[i], first_bad[i] - release_time, control_value(i));
      end
    end
    $display("xcheck %s%s: %0d samples from %0.1f ns to %0.1f ns after the last reset release",
             mode_b ? "mode_b" : "mode_a", random_start ? " from a random start" : "", samples, start - release_time, $realtime - release_time);
    $display("outputs: %0d passed, %0d failed", OUTPUTS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "xcheck FAILED");
    end
    $display("xcheck PASSED");
    $finish;
  end

endmodule
