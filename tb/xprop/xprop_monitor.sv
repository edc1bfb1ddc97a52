// ============================================================================
// xprop_monitor.sv : record of watched outputs whenever one changes
// ============================================================================

`timescale 1ns/1ps

module xprop_monitor #(
  parameter int    WIDTH = 1,
  parameter string NAMES = ""
) (
  input logic             clk,
  input logic [WIDTH-1:0] watch
);

  // Samples at the falling edge, so cycle n shows the state that rising
  // edge n left. Four-state comparison, so a change to or from X counts.
  int               cycle = 0;
  logic [WIDTH-1:0] last;

  initial begin
    $display("XPROP NAMES %s | %m", NAMES);
  end

  always @(negedge clk) begin
    if (cycle == 0 || watch !== last) begin
      $display("V %0d %b %m", cycle, watch);
    end
    last  = watch;
    cycle = cycle + 1;
  end

endmodule
