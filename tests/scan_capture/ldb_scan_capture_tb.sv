// Scan capture test of the stitched netlist, zero-delay reference or timed
`timescale 1ns/1ps

module ldb_scan_capture_tb;

  localparam real TST_PERIOD = 40.0;
  localparam real NOMINAL_DROP = 10.0;
  localparam int CHAINS = 16;

  parameter int PATTERNS = 16;
  parameter int SHOW = 20;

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

  typedef logic values_t [$];

  // one pattern's results, by chain and stage
  values_t loaded [CHAINS];
  values_t captured [CHAINS];
  values_t unloaded [CHAINS];
  values_t enables;

  int unsigned seed;

  // counts
  int falling_compared, falling_changed;
  int rising_compared, rising_changed;
  int unknown;
  int gates_high, gates_low, gates_unknown;
  int high_changed, high_held, low_changed, low_held;

  // inputs change a quarter period before each rising edge
  task automatic clock_cycle();
    #(TST_PERIOD / 4);
    clk_tst = 1'b1;
    #(TST_PERIOD / 2);
    clk_tst = 1'b0;
    #(TST_PERIOD / 4);
  endtask

  task automatic load_pattern();
    repeat (u_map.LONGEST - 1) begin
      scan_in = $urandom;
      clock_cycle();
    end

    // The samples change with the last shift cycle's inputs, so the
    // falling-edge sample flops capture values of their own.
    scan_in = $urandom;
    la_smp = {$urandom, $urandom, $urandom, $urandom, $urandom};
    lb_smp = {$urandom, $urandom, $urandom, $urandom, $urandom};
    #(TST_PERIOD / 4);
    clk_tst = 1'b1;
  endtask

  task automatic take(ref values_t state [CHAINS]);
    u_map.read_captured();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain].delete();
      for (int position = 0; position < u_map.stages(chain); position++) begin
        state[chain].push_back(u_map.captured[chain][position]);
      end
    end
  endtask

  // Called at the last shift edge R. Returns at R+50 with scan_en high again.
  task automatic capture(real drop);
    fork
      begin
        #(drop);
        scan_en = 1'b0;
      end
      begin
        #(TST_PERIOD / 2 - 5.0);
        take(loaded);
        #5.0;
        clk_tst = 1'b0;
        #(TST_PERIOD / 2);
        u_map.read_enables();
        enables.delete();
        for (int gate = 0; gate < u_map.gates(); gate++) begin
          enables.push_back(u_map.enables[gate]);
        end
        clk_tst = 1'b1;
        #(TST_PERIOD / 4);
        take(captured);
      end
    join
    scan_en = 1'b1;
  endtask

  task automatic unload();
    #(TST_PERIOD / 2);
    for (int chain = 0; chain < CHAINS; chain++) begin
      unloaded[chain].delete();
    end
    repeat (u_map.LONGEST) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        unloaded[chain].push_back(scan_out[chain]);
      end
      scan_in = $urandom;
      clock_cycle();
    end
  endtask

  function automatic void count();
    falling_compared = 0;
    falling_changed = 0;
    rising_compared = 0;
    rising_changed = 0;
    unknown = 0;
    gates_high = 0;
    gates_low = 0;
    gates_unknown = 0;
    high_changed = 0;
    high_held = 0;
    low_changed = 0;
    low_held = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < captured[chain].size(); position++) begin
        int gate;
        bit changed;
        gate = u_map.gate[chain][position];
        changed = captured[chain][position] !== loaded[chain][position];
        if ($isunknown(captured[chain][position])) unknown++;
        if (u_map.falling[chain][position]) begin
          falling_compared++;
          if (changed) falling_changed++;
        end else begin
          rising_compared++;
          if (changed) rising_changed++;
        end
        if (gate >= 0 && enables[gate] === 1'b1) begin
          if (changed) high_changed++;
          else high_held++;
        end else if (gate >= 0 && enables[gate] === 1'b0) begin
          if (changed) low_changed++;
          else low_held++;
        end
      end
    end
    foreach (enables[gate]) begin
      if (enables[gate] === 1'b1) gates_high++;
      else if (enables[gate] === 1'b0) gates_low++;
      else gates_unknown++;
    end
  endfunction

  // Every count that the test needs must be above zero.
  function automatic bit covered();
    return falling_compared > 0 && falling_changed > 0 && rising_compared > 0 && rising_changed > 0
           && gates_high > 0 && gates_low > 0 && high_changed > 0 && low_held > 0;
  endfunction

  function automatic void report_counts(int pattern, real drop);
    $display("scan_capture: pattern %0d of seed %0d, scan_en low %.3f ns after the last shift edge", pattern,
             seed, drop);
    $display("scan_capture: falling-edge flops %0d compared, %0d changed", falling_compared, falling_changed);
    $display("scan_capture: rising-edge flops %0d compared, %0d changed", rising_compared, rising_changed);
    $display("scan_capture: %0d flops captured an unknown value", unknown);
    $display("scan_capture: bank gates with enable high %0d (registers %0d changed, %0d held)", gates_high,
             high_changed, high_held);
    $display("scan_capture: bank gates with enable low %0d (registers %0d changed, %0d held), %0d unknown", gates_low,
             low_changed, low_held, gates_unknown);
    if (gates_high <= SHOW) begin
      foreach (enables[gate]) begin
        if (enables[gate] === 1'b1) $display("scan_capture: enable high at %s", u_map.gate_names[gate]);
      end
    end
  endfunction

  // results file
  // Each line holds one value a character behind a colon, so that an empty
  // chain still gives a word to read.
  function automatic string text(values_t values);
    string line = ":";
    foreach (values[position]) begin
      case (values[position])
        1'b0: line = {line, "0"};
        1'b1: line = {line, "1"};
        1'bz: line = {line, "z"};
        default: line = {line, "x"};
      endcase
    end
    return line;
  endfunction

  function automatic values_t value(string line, string what);
    values_t result;
    if (line.len() == 0 || line[0] != ":") $fatal(1, "scan_capture FAILED: %s line not understood", what);
    for (int position = 1; position < line.len(); position++) begin
      case (line[position])
        "0": result.push_back(1'b0);
        "1": result.push_back(1'b1);
        "z": result.push_back(1'bz);
        "x": result.push_back(1'bx);
        default: $fatal(1, "scan_capture FAILED: %s line holds '%s'", what, line.substr(position, position));
      endcase
    end
    return result;
  endfunction

  task automatic write_reference(string path, int patterns);
    int file;
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "scan_capture FAILED: cannot write %s", path);
    $fdisplay(file, "patterns %0d seed %0d chains %0d longest %0d gates %0d", patterns, seed, CHAINS, u_map.LONGEST,
              u_map.gates());
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fdisplay(file, "loaded %0d %s", chain, text(loaded[chain]));
      $fdisplay(file, "captured %0d %s", chain, text(captured[chain]));
      $fdisplay(file, "unloaded %0d %s", chain, text(unloaded[chain]));
    end
    $fdisplay(file, "enables %s", text(enables));
    $fclose(file);
  endtask

  // expected results
  int expected_file;
  values_t expected_loaded [CHAINS];
  values_t expected_captured [CHAINS];
  values_t expected_unloaded [CHAINS];
  values_t expected_enables;

  task automatic read_header(string path, output int patterns);
    int file_seed, chains, longest, gates;
    expected_file = $fopen(path, "r");
    if (expected_file == 0) $fatal(1, "scan_capture FAILED: cannot read %s", path);
    if ($fscanf(expected_file, "patterns %d seed %d chains %d longest %d gates %d\n", patterns, file_seed, chains,
                longest, gates) != 5) begin
      $fatal(1, "scan_capture FAILED: no header in %s", path);
    end
    if (file_seed != seed || chains != CHAINS || longest != u_map.LONGEST || gates != u_map.gates()) begin
      $fatal(1, "scan_capture FAILED: %s is for seed %0d, %0d chains of %0d, %0d gates", path, file_seed, chains,
             longest, gates);
    end
    if (patterns < 1 || patterns > PATTERNS) $fatal(1, "scan_capture FAILED: %s names %0d patterns", path, patterns);
  endtask

  task automatic read_expected(string path);
    string kind, line;
    int chain;
    for (int row = 0; row < 3 * CHAINS; row++) begin
      if ($fscanf(expected_file, "%s %d %s\n", kind, chain, line) != 3 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan_capture FAILED: line %0d of %s not understood", row + 2, path);
      end
      case (kind)
        "loaded": expected_loaded[chain] = value(line, kind);
        "captured": expected_captured[chain] = value(line, kind);
        "unloaded": expected_unloaded[chain] = value(line, kind);
        default: $fatal(1, "scan_capture FAILED: line %0d of %s not understood", row + 2, path);
      endcase
    end
    if ($fscanf(expected_file, "enables %s\n", line) != 1) $fatal(1, "scan_capture FAILED: no enables in %s", path);
    expected_enables = value(line, "enables");
    $fclose(expected_file);
  endtask

  int shown = 0;

  // A value that is unknown in the reference must be unknown here too.
  function automatic int compare(string what, int chain, values_t got, values_t expected);
    int mismatches = 0;
    if (got.size() != expected.size()) begin
      $display("scan_capture: %s chain %0d has %0d values, %0d expected", what, chain, got.size(), expected.size());
      return 1 + got.size() + expected.size();
    end
    foreach (got[position]) begin
      if (got[position] !== expected[position]) begin
        mismatches++;
        if (shown < SHOW) begin
          shown++;
          case (what)
            "enables": $display("scan_capture: enable of %s is %b, %b expected", u_map.gate_names[position],
                                got[position], expected[position]);
            "unloaded": $display("scan_capture: unloaded chain %0d bit %0d is %b, %b expected", chain, position,
                                 got[position], expected[position]);
            default: $display("scan_capture: %s chain %0d stage %0d (%s, %s edge) is %b, %b expected", what, chain,
                              position, u_map.names[chain][position],
                              u_map.falling[chain][position] ? "falling" : "rising", got[position],
                              expected[position]);
          endcase
        end
      end
    end
    return mismatches;
  endfunction

  initial begin
    string reference_path;
    string expected_path;
    real drop;
    int patterns;
    bit reference;

    reference = $value$plusargs("reference=%s", reference_path);
    if (reference == $value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "scan_capture FAILED: give exactly one of +reference=FILE and +expected=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    process::self().srandom(seed);
    if (!$value$plusargs("scan_en_drop=%f", drop)) drop = NOMINAL_DROP;
    if (reference && drop != NOMINAL_DROP) begin
      $fatal(1, "scan_capture FAILED: +scan_en_drop is for the timed run, the reference keeps %.3f ns", NOMINAL_DROP);
    end
    if (drop <= 0.0 || drop >= TST_PERIOD) begin
      $fatal(1, "scan_capture FAILED: scan_en must fall within the capture cycle, not %.3f ns after its edge", drop);
    end
    patterns = PATTERNS;
    if (!reference) read_header(expected_path, patterns);

    // reset, then test mode
    // The reset pins stay low, as in the shift test.
    #1.0;
    rst_core_n = 1'b0;
    rst_la_n = 1'b0;
    rst_lb_n = 1'b0;
    #4.0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(TST_PERIOD * 3 / 4);

    // Patterns follow from the seed. The reference takes the first one that
    // covers every count, which in practice is the first that opens a bank
    // gate on a changing register, and the timed run replays every pattern
    // up to that one.
    for (int pattern = 0; pattern < patterns; pattern++) begin
      load_pattern();
      capture(reference ? NOMINAL_DROP : drop);
      count();
      if (reference && covered()) begin
        patterns = pattern + 1;
        break;
      end
      if (pattern + 1 < patterns) begin
        #(TST_PERIOD / 2);
      end
    end
    report_counts(patterns - 1, reference ? NOMINAL_DROP : drop);
    unload();

    if (reference) begin
      if (!covered()) $fatal(1, "scan_capture FAILED: none of %0d patterns covers every count", PATTERNS);
      write_reference(reference_path, patterns);
      $display("scan_capture: reference written to %s", reference_path);
    end else begin
      int loaded_mismatches, captured_mismatches, unloaded_mismatches, enable_mismatches;
      read_expected(expected_path);
      loaded_mismatches = 0;
      captured_mismatches = 0;
      unloaded_mismatches = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        loaded_mismatches += compare("loaded", chain, loaded[chain], expected_loaded[chain]);
        captured_mismatches += compare("captured", chain, captured[chain], expected_captured[chain]);
        unloaded_mismatches += compare("unloaded", chain, unloaded[chain], expected_unloaded[chain]);
      end
      enable_mismatches = compare("enables", 0, enables, expected_enables);
      $display("scan_capture: against %s, mismatches: loaded %0d, captured %0d, enables %0d, unloaded %0d",
               expected_path, loaded_mismatches, captured_mismatches, enable_mismatches, unloaded_mismatches);
      if (loaded_mismatches + captured_mismatches + enable_mismatches + unloaded_mismatches != 0) begin
        $fatal(1, "scan_capture FAILED: the capture differs from the reference");
      end
      if (!covered()) $fatal(1, "scan_capture FAILED: a count is zero");
    end
    $display("scan_capture PASSED");
    $finish;
  end

endmodule
