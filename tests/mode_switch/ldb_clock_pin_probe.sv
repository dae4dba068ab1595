// One register clock pin of the clk_core tree, watched by the mode-switch testbench
`timescale 1ns/1ps

module ldb_clock_pin_probe #(
  parameter int    PIN = 0,
  parameter bit    INVERTED = 1'b0,
  parameter string NAME = ""
) (
  input logic level
);

  always @(level) begin
    ldb_mode_switch_tb.pin_edge(PIN, NAME, level ^ INVERTED, $realtime);
  end

endmodule
