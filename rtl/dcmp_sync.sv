// ============================================================================
// dcmp_sync.sv : two-flop synchronizer
// ============================================================================

module dcmp_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset: the source is reset, so the output settles two edges later
  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
