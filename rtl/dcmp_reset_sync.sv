// ============================================================================
// dcmp_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module dcmp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [1:0] stage;
  logic       scan_mode_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan mode hands the reset pin straight to the logic, so that it is
  // controllable in test. The bypass is built from kit cells, because a
  // synthesized mux gains a consensus term that keeps the raw reset on a
  // pin that case analysis on scan_mode cannot cut.
  INVx1_ASAP7_75t_L u_bypass_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass_mux (
    .A1 (scan_mode),
    .A2 (rst_in_n),
    .B1 (scan_mode_n),
    .B2 (stage[1]),
    .Y  (rst_out_n)
  );

endmodule
