// Scan shift and capture-unload test of the stitched netlist
`timescale 1ns/1ps

module ldb_scan_shift_tb;

  localparam real TST_PERIOD = 40.0;
  localparam int CHAINS = 16;

  // The length search needs a tail of MATCH_BITS or more matching bits, and
  // it finds chains up to twice the longest one traced in the netlist.
  parameter int MATCH_BITS = 200;

  // dut ports
  logic         clk_la = 1'b0;
  logic         clk_lb = 1'b0;
  logic         clk_pll = 1'b0;
  logic         clk_tst = 1'b0;
  logic [139:0] la_smp = '0;
  logic [139:0] lb_smp = '0;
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

  ldb_scan_chain_map u_map ();

  // bit history per chain
  bit   fed [CHAINS][$];
  logic seen [CHAINS][$];

  int failures = 0;

  // Inputs change and scan_out is sampled a quarter period before each
  // rising edge, after both edges of the cycle before.
  task automatic clock_cycle();
    #(TST_PERIOD / 4);
    clk_tst = 1'b1;
    #(TST_PERIOD / 2);
    clk_tst = 1'b0;
    #(TST_PERIOD / 4);
  endtask

  task automatic shift(int cycles);
    repeat (cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
      scan_in = $urandom;
      for (int chain = 0; chain < CHAINS; chain++) begin
        fed[chain].push_back(scan_in[chain]);
      end
      clock_cycle();
    end
  endtask

  function automatic void clear_history();
    for (int chain = 0; chain < CHAINS; chain++) begin
      fed[chain].delete();
      seen[chain].delete();
    end
  endfunction

  // smallest delay at which the whole tail of scan_out repeats scan_in
  function automatic int find_length(int chain);
    for (int length = 1; length + MATCH_BITS <= seen[chain].size(); length++) begin
      bit match = 1'b1;
      for (int cycle = length; cycle < seen[chain].size() && match; cycle++) begin
        match = seen[chain][cycle] === fed[chain][cycle - length];
      end
      if (match) return length;
    end
    return -1;
  endfunction

  function automatic int count_errors(int chain, int length);
    int errors = 0;
    for (int cycle = length; cycle < seen[chain].size(); cycle++) begin
      if (seen[chain][cycle] !== fed[chain][cycle - length]) errors++;
    end
    return errors;
  endfunction

  initial begin
    int lengths [CHAINS];
    int total;
    logic loaded [CHAINS][$];

    // reset, then shift mode
    // The reset pins stay low from here on, because test_mode alone must hold
    // every domain reset inactive in shift.
    #1.0;
    rst_core_n = 1'b0;
    rst_la_n = 1'b0;
    rst_lb_n = 1'b0;
    #4.0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(TST_PERIOD * 3 / 4);

    // shift through every chain
    shift(2 * u_map.LONGEST + MATCH_BITS);
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      lengths[chain] = find_length(chain);
      pass = lengths[chain] == u_map.stages(chain);
      if (lengths[chain] > 0) begin
        total += lengths[chain];
        $display("scan_shift chain %0d: length %0d, netlist %0d, %0d bits checked, %s", chain, lengths[chain],
                 u_map.stages(chain), seen[chain].size() - lengths[chain], pass ? "PASS" : "FAIL");
      end else begin
        $display("scan_shift chain %0d: no length repeats scan_in, %0d bit errors at the netlist length %0d, FAIL",
                 chain, count_errors(chain, u_map.stages(chain)), u_map.stages(chain));
      end
      if (!pass) failures++;
    end
    $display("scan_shift: lengths add up to %0d, %0d scan flops in the netlist (head flops not counted), %s",
             total, u_map.scan_flops(), total == u_map.scan_flops() ? "PASS" : "FAIL");
    if (total != u_map.scan_flops()) failures++;

    // capture
    // The chains hold the shifted pattern. New samples are put on the pins so
    // that the falling-edge capture flops take values of their own.
    u_map.read_captured();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < u_map.stages(chain); position++) begin
        loaded[chain].push_back(u_map.captured[chain][position]);
      end
    end
    la_smp = {$urandom, $urandom, $urandom, $urandom, $urandom};
    lb_smp = {$urandom, $urandom, $urandom, $urandom, $urandom};
    scan_en = 1'b0;
    clock_cycle();
    u_map.read_captured();
    scan_en = 1'b1;

    // unload, with a new pattern behind the captured bits
    clear_history();
    shift(u_map.LONGEST + MATCH_BITS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int stages;
      int errors;
      int changed;
      int unknown;
      stages = u_map.stages(chain);
      errors = 0;
      changed = 0;
      unknown = 0;
      for (int position = 0; position < stages; position++) begin
        if (seen[chain][position] !== u_map.captured[chain][position]) errors++;
        if ($isunknown(u_map.captured[chain][position])) unknown++;
        if (u_map.falling[chain][position] && u_map.captured[chain][position] !== loaded[chain][position]) changed++;
      end
      for (int cycle = stages; cycle < seen[chain].size(); cycle++) begin
        if (seen[chain][cycle] !== fed[chain][cycle - stages]) errors++;
      end
      $display("scan_capture chain %0d: %0d captured bits (%0d unknown), %0d falling-edge flops (%0d changed), %0d errors, %s",
               chain, stages, unknown, $countones(u_map.falling[chain]), changed, errors, errors == 0 ? "PASS" : "FAIL");
      if (errors != 0) failures++;
    end

    if (failures != 0) begin
      $fatal(1, "scan_shift FAILED");
    end
    $display("scan_shift PASSED");
    $finish;
  end

endmodule
