// LVDS front end model for one link, sending a short video frame
`timescale 1ns/1ps

module ldb_link_source #(
  parameter real PHASE [5] = '{1.2, 1.5, 1.0, 1.7, 1.3}
) (
  input  logic         clk,
  input  logic [24:0]  code,
  output logic [139:0] smp,
  output logic         hs,
  output logic         vs,
  output logic         de
);

  // video timing in link cycles
  // Lines are far shorter than a default burst, so the packetizer never idles
  // and the line events it cannot take set sts_err[3].
  localparam int LINE_CYCLES = 100;
  localparam int HS_CYCLES = 4;
  localparam int ACTIVE_START = 16;
  localparam int ACTIVE_CYCLES = 64;
  localparam int FRAME_LINES = 4;
  localparam int VS_LINES = 1;

  // Samples of a word change this long after its rising edge, inside the
  // 0.632 ns to 5.4 ns gap between two words' valid windows.
  localparam real SAMPLE_DELAY = 2.0;

  int column = 0;
  int line = 0;
  logic [6:0] previous [5];
  logic [6:0] current [5];
  logic [24:0] pending [3];

  // words left with an inverted clock lane, set by the test
  int bad_clock_words = 0;

  initial begin
    smp = '0;
    hs = 1'b0;
    vs = 1'b0;
    de = 1'b0;
    for (int lane = 0; lane < 5; lane++) begin
      previous[lane] = '0;
    end
    for (int word = 0; word < 3; word++) begin
      pending[word] = {5{5'd16}};
    end
  end

  // Slot 0 is sent first, so it is bit 0 of each lane word.
  function automatic void map_pixel(logic [23:0] rgb, logic h, logic v, logic d, logic res);
    logic [7:0] r;
    logic [7:0] g;
    logic [7:0] b;
    r = rgb[23:16];
    g = rgb[15:8];
    b = rgb[7:0];
    current[0] = {g[0], r[5:0]};
    current[1] = {b[1:0], g[5:1]};
    current[2] = {d, v, h, b[5:2]};
    current[3] = {res, b[7:6], g[7:6], r[7:6]};
    current[4] = 7'b1100011;
  endfunction

  // Sample s of a lane sits at s + code/32 samples from the word start, and
  // bit k of the lane covers 4k + PHASE to 4k + PHASE + 4.
  function automatic logic [27:0] sample_lane(int lane, logic [4:0] lane_code);
    logic [27:0] samples;
    real position;
    int bit_index;
    for (int s = 0; s < 28; s++) begin
      position = real'(s) + real'(lane_code) / 32.0 - PHASE[lane];
      bit_index = int'($floor(position / 4.0));
      samples[s] = bit_index < 0 ? previous[lane][6] : current[lane][bit_index];
    end
    return samples;
  endfunction

  always @(posedge clk) begin
    #(SAMPLE_DELAY);

    // timing
    hs = column < HS_CYCLES;
    vs = line < VS_LINES;
    de = !vs && column >= ACTIVE_START && column < ACTIVE_START + ACTIVE_CYCLES;
    map_pixel(24'($urandom), hs, vs, de, 1'b0);
    if (bad_clock_words > 0) begin
      current[4] = ~current[4];
      bad_clock_words--;
    end

    // samples with the code driven three words ago
    for (int lane = 0; lane < 5; lane++) begin
      smp[28 * lane +: 28] = sample_lane(lane, pending[0][5 * lane +: 5]);
      previous[lane] = current[lane];
    end
    pending[0] = pending[1];
    pending[1] = pending[2];
    pending[2] = code;

    column++;
    if (column == LINE_CYCLES) begin
      column = 0;
      line = (line + 1) % FRAME_LINES;
    end
  end

endmodule
