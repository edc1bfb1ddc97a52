// ============================================================================
// hier_block.v : block of the two-level netlist, with an SRAM
// ============================================================================

module hier_block (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire gclk;
  wire mid;

  BUFx4_ASAP7_75t_L u_buf (.A(clk), .Y(gclk));
  DFFHQNx1_ASAP7_75t_L u_f0 (.CLK(gclk), .D(din), .QN(mid));
  DFFHQNx1_ASAP7_75t_L u_f1 (.CLK(gclk), .D(mid), .QN(dout));

  // The SRAM takes its clock ahead of the block's buffer
  fakeram_256x64 u_ram (.clk(clk));
endmodule
