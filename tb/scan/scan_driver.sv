// ============================================================================
// scan_driver.sv : scan shift stimulus and record of every chain
// ============================================================================

`timescale 1ns/1ps

module scan_driver #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  import scan_run::*;

  // Bit of one chain in one cycle: zeros until every chain holds known
  // values, a marker, the chain number, 0011 repeated, then a walking one
  function automatic logic pattern_bit(int chain, int cycle);
    int offset;
    offset = cycle - FLUSH_CYCLES;
    if (offset < 0) begin
      return 1'b0;
    end
    if (offset == 0) begin
      return 1'b1;
    end
    if (offset <= 8) begin
      return chain[offset-1];
    end
    offset = offset - 9;
    if (offset < 4 * PATTERN_REPEATS) begin
      return (offset % 4) >= 2;
    end
    offset = offset - 4 * PATTERN_REPEATS;
    return offset == WALK_GAP;
  endfunction

  // Each cycle the outputs are read at the falling edge, after the rising
  // edge has settled, and the next inputs are driven
  initial begin
    scan_in = '0;
    @(negedge clk);
    $display("SCAN CLOCK %0.3f %0.3f", $realtime, SHIFT_PERIOD_NS);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      $display("S %0d %b %b", cycle, scan_in, scan_out);
      @(negedge clk);
    end
    $display("SCAN DONE %0d", RUN_CYCLES);
    $finish;
  end

endmodule
