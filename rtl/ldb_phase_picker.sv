// Recovers one lane's bits from its 28 samples per link cycle. We keep every fourth
// sample from the select sp onwards and vote the sampling point earlier or later from
// the transitions around the picked phase. Votes step the lane's fine delay code, and a
// saturated code moves sp by one sample through the hysteresis counter. Every code
// change starts a hold-off, so that only words sampled with the new code vote again.
// A picked sample that sits on a bit edge is walked off it towards later samples, and
// settled tells when the sample has shown itself near its eye centre.
module ldb_phase_picker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [27:0] smp,
  input  logic        load,
  input  logic [4:0]  load_sp,
  input  logic [4:0]  load_code,
  output logic [4:0]  sp,
  output logic [4:0]  code,
  output logic [6:0]  bits,
  output logic        slip_later,
  output logic        slip_earlier,
  output logic        lost_bit,
  output logic        wrap_pending,
  output logic        settled
);

  // sample capture
  // These flops take the falling edge because the sample window is counted from the
  // clock pin and closes before a rising-edge flop behind the clock tree would see it.
  logic [27:0] captured;

  always_ff @(negedge clk) begin
    captured <= smp;
  end

  // current and previous word
  logic [27:0] current;
  logic [27:0] previous;
  logic [55:0] samples;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      previous <= '0;
    end else begin
      current <= captured;
      previous <= current;
    end
  end

  assign samples = {current, previous};

  // pick by phase, then by whole bits
  logic [12:0] phase_samples;
  logic [6:0]  picked;

  always_comb begin
    for (int j = 0; j < 13; j++) begin
      phase_samples[j] = samples[4 * j + 32'(sp[1:0])];
    end
  end

  assign picked = 7'(phase_samples >> sp[4:2]);

  // transitions per gap residue
  logic [27:0] transition;
  logic [2:0]  residue_count [4];

  assign transition = current ^ {current[26:0], previous[27]};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      residue_count[j] = '0;
      for (int m = 0; m < 7; m++) begin
        residue_count[j] = residue_count[j] + 3'(transition[4 * m + j]);
      end
    end
  end

  // vote against the picked phase
  // The later classes are the residues p and p-1, the earlier ones p+1 and p+2, so
  // four pair sums cover every phase.
  logic [3:0] sum_03;
  logic [3:0] sum_12;
  logic [3:0] sum_01;
  logic [3:0] sum_23;
  logic       vote_later_now;
  logic       vote_earlier_now;

  assign sum_03 = residue_count[0] + residue_count[3];
  assign sum_12 = residue_count[1] + residue_count[2];
  assign sum_01 = residue_count[0] + residue_count[1];
  assign sum_23 = residue_count[2] + residue_count[3];

  always_comb begin
    case (sp[1:0])
      2'd0: begin
        vote_later_now = sum_03 > sum_12;
        vote_earlier_now = sum_12 > sum_03;
      end
      2'd1: begin
        vote_later_now = sum_01 > sum_23;
        vote_earlier_now = sum_23 > sum_01;
      end
      2'd2: begin
        vote_later_now = sum_12 > sum_03;
        vote_earlier_now = sum_03 > sum_12;
      end
      default: begin
        vote_later_now = sum_23 > sum_01;
        vote_earlier_now = sum_01 > sum_23;
      end
    endcase
  end

  // edge at the picked sample
  // Transitions just before and just after the picked sample cast equal later and
  // earlier votes, so jitter alone would walk the code about the edge. We register
  // which of the two classes saw a transition, and whether the half-bit classes did.
  // Transitions in both half-bit classes put the sample within the jitter of its eye
  // centre.
  logic [3:0] residue_seen;
  logic [3:0] class_seen;
  logic       straddle_now;
  logic       near_now;
  logic       clear_now;
  logic       centred_now;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      residue_seen[j] = residue_count[j] != 3'd0;
    end
  end

  assign class_seen = 4'({residue_seen, residue_seen} >> sp[1:0]);
  assign straddle_now = class_seen[0] && class_seen[1];
  assign near_now = class_seen[0] || class_seen[1];
  assign clear_now = !near_now && (class_seen[2] || class_seen[3]);
  assign centred_now = class_seen[2] && class_seen[3];

  // picked word and vote
  logic vote_later;
  logic vote_earlier;
  logic straddle;
  logic near_edge;
  logic clear_of_edge;
  logic centred;
  logic wrapped_later;
  logic wrapped_earlier;

  // A wrap of sp reaches the aligner as a slip one edge later.
  assign wrap_pending = wrapped_later | wrapped_earlier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
      vote_later <= 1'b0;
      vote_earlier <= 1'b0;
      straddle <= 1'b0;
      near_edge <= 1'b0;
      clear_of_edge <= 1'b0;
      centred <= 1'b0;
      slip_later <= 1'b0;
      slip_earlier <= 1'b0;
      lost_bit <= 1'b0;
    end else begin
      bits <= picked;
      vote_later <= vote_later_now;
      vote_earlier <= vote_earlier_now;
      straddle <= straddle_now;
      near_edge <= near_now;
      clear_of_edge <= clear_now;
      centred <= centred_now;
      slip_later <= wrapped_later;
      slip_earlier <= wrapped_earlier;
      lost_bit <= samples[0];
    end
  end

  // escape from an edge
  // A straddling word sets the escape, and while it is set every word with a
  // transition next to the picked sample votes later. The first word whose
  // transitions all lie half a bit from the sample clears it. Only votes that the
  // loop takes move the escape, so words sampled before a code change or a load
  // never set it.
  logic escape;
  logic escaping;
  logic step_later;
  logic step_earlier;
  logic escape_next;

  assign escaping = (escape || straddle) && near_edge;
  assign step_later = vote_later || escaping;
  assign step_earlier = vote_earlier && !escaping;

  // settled
  // A centred word, or a fine step against the one before it, shows the sample within
  // the jitter of its eye centre. A coarse move or a load starts over, because its
  // recentre can leave the sample half a sample off.
  logic last_step_later;
  logic last_step_earlier;
  logic last_step_later_next;
  logic last_step_earlier_next;
  logic settled_next;
  // fine code, hysteresis and select
  logic signed [2:0] hysteresis;
  logic [2:0]        holdoff;
  logic [4:0]        sp_next;
  logic [4:0]        code_next;
  logic signed [2:0] hysteresis_next;
  logic [2:0]        holdoff_next;
  logic              wrapped_later_next;
  logic              wrapped_earlier_next;

  always_comb begin
    sp_next = sp;
    code_next = code;
    hysteresis_next = hysteresis;
    holdoff_next = holdoff;
    wrapped_later_next = 1'b0;
    wrapped_earlier_next = 1'b0;
    escape_next = escape;
    last_step_later_next = last_step_later;
    last_step_earlier_next = last_step_earlier;
    settled_next = settled;

    if (!load && holdoff == 3'd0) begin
      escape_next = straddle || (escape && !clear_of_edge);
      settled_next = settled || centred;
    end

    if (load) begin
      sp_next = load_sp;
      code_next = load_code;
      hysteresis_next = 3'sd0;
      holdoff_next = 3'd5;
      escape_next = 1'b0;
      last_step_later_next = 1'b0;
      last_step_earlier_next = 1'b0;
      settled_next = 1'b0;
    end else if (holdoff != 3'd0) begin
      holdoff_next = holdoff - 3'd1;
    end else if (step_later) begin
      if (code != 5'd31) begin
        code_next = code + 5'd1;
        hysteresis_next = 3'sd0;
        holdoff_next = 3'd5;
        last_step_later_next = 1'b1;
        last_step_earlier_next = 1'b0;
        settled_next = settled || centred || last_step_earlier;
      end else if (hysteresis != 3'sd3) begin
        hysteresis_next = hysteresis + 3'sd1;
      end else begin
        sp_next = (sp == 5'd27) ? 5'd24 : sp + 5'd1;
        wrapped_later_next = sp == 5'd27;
        code_next = 5'd16;
        hysteresis_next = 3'sd0;
        holdoff_next = 3'd5;
        last_step_later_next = 1'b0;
        last_step_earlier_next = 1'b0;
        settled_next = 1'b0;
      end
    end else if (step_earlier) begin
      if (code != 5'd0) begin
        code_next = code - 5'd1;
        hysteresis_next = 3'sd0;
        holdoff_next = 3'd5;
        last_step_later_next = 1'b0;
        last_step_earlier_next = 1'b1;
        settled_next = settled || centred || last_step_later;
      end else if (hysteresis != -3'sd3) begin
        hysteresis_next = hysteresis - 3'sd1;
      end else begin
        sp_next = (sp == 5'd0) ? 5'd3 : sp - 5'd1;
        wrapped_earlier_next = sp == 5'd0;
        code_next = 5'd16;
        hysteresis_next = 3'sd0;
        holdoff_next = 3'd5;
        last_step_later_next = 1'b0;
        last_step_earlier_next = 1'b0;
        settled_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sp <= 5'd14;
      code <= 5'd16;
      hysteresis <= 3'sd0;
      holdoff <= 3'd5;
      escape <= 1'b0;
      last_step_later <= 1'b0;
      last_step_earlier <= 1'b0;
      settled <= 1'b0;
      wrapped_later <= 1'b0;
      wrapped_earlier <= 1'b0;
    end else begin
      sp <= sp_next;
      code <= code_next;
      hysteresis <= hysteresis_next;
      holdoff <= holdoff_next;
      escape <= escape_next;
      last_step_later <= last_step_later_next;
      last_step_earlier <= last_step_earlier_next;
      settled <= settled_next;
      wrapped_later <= wrapped_later_next;
      wrapped_earlier <= wrapped_earlier_next;
    end
  end

  // loop checks
  // The checks see reset through their own wire, so lint does not take rst_n for a
  // synchronous input as well.
  logic in_reset;

  assign in_reset = !rst_n;

  sp_range: assert property (@(posedge clk) disable iff (in_reset)
    sp <= 5'd27);

  hysteresis_range: assert property (@(posedge clk) disable iff (in_reset)
    hysteresis >= -3'sd3 && hysteresis <= 3'sd3);

  code_single_step: assert property (@(posedge clk) disable iff (in_reset)
    !load |=> code == $past(code) || code == 5'd16 || 6'(code) == 6'($past(code)) + 6'd1 || 6'(code) + 6'd1 == 6'($past(code)));

  sp_moves_at_saturated_code: assert property (@(posedge clk) disable iff (in_reset)
    !load && code != 5'd0 && code != 5'd31 |=> $stable(sp));

  quiet_during_holdoff: assert property (@(posedge clk) disable iff (in_reset)
    !load && holdoff != 3'd0 |=> $stable(code) && $stable(sp));

  no_earlier_step_in_escape: assert property (@(posedge clk) disable iff (in_reset)
    !load && holdoff == 3'd0 && escaping |=>
      6'(code) + 6'd1 != 6'($past(code)) && !($past(code) == 5'd0 && code == 5'd16));

  escape_only_with_vote: assert property (@(posedge clk) disable iff (in_reset)
    !load && holdoff != 3'd0 |=> $stable(escape));

endmodule
