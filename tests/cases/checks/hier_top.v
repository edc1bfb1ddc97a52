// ============================================================================
// hier_top.v : two-level netlist, one block clocked late
// ============================================================================

module hier_top (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire clk_root;
  wire delay1;
  wire delay2;
  wire delay3;
  wire delay4;
  wire delay5;
  wire clk_late;
  wire top_q;
  wire b0_dout;
  wire b1_dout;

  BUFx4_ASAP7_75t_L u_root (.A(clk), .Y(clk_root));

  // Six buffers hold back the clock of block u_b1
  BUFx2_ASAP7_75t_L u_delay0 (.A(clk_root), .Y(delay1));
  BUFx2_ASAP7_75t_L u_delay1 (.A(delay1), .Y(delay2));
  BUFx2_ASAP7_75t_L u_delay2 (.A(delay2), .Y(delay3));
  BUFx2_ASAP7_75t_L u_delay3 (.A(delay3), .Y(delay4));
  BUFx2_ASAP7_75t_L u_delay4 (.A(delay4), .Y(delay5));
  BUFx2_ASAP7_75t_L u_delay5 (.A(delay5), .Y(clk_late));

  DFFHQNx1_ASAP7_75t_L u_in (.CLK(clk_root), .D(din), .QN(top_q));
  hier_block u_b0 (.clk(clk_root), .din(top_q), .dout(b0_dout));
  hier_block u_b1 (.clk(clk_late), .din(b0_dout), .dout(b1_dout));
  DFFHQNx1_ASAP7_75t_L u_out (.CLK(clk_root), .D(b1_dout), .QN(dout));
endmodule
