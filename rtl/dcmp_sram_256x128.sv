// ============================================================================
// dcmp_sram_256x128.sv : history window bank, 256 x 128
// ============================================================================

module dcmp_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Read data is valid in the cycle after an access with ce high, and
  // undefined after a cycle without it.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
