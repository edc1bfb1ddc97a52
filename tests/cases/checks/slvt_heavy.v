// ============================================================================
// slvt_heavy.v : netlist with four SLVT cells among seven
// ============================================================================

module slvt_leaf (a, b, y);
  input a;
  input b;
  output y;

  wire ab;

  AND2x2_ASAP7_75t_SL u_and (.A(a), .B(b), .Y(ab));
  INVx1_ASAP7_75t_SL u_inv (.A(ab), .Y(y));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule

module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;

  wire left;
  wire right;

  slvt_leaf u_left (.a(a), .b(b), .y(left));
  slvt_leaf u_right (.a(b), .b(a), .y(right));
  OR2x2_ASAP7_75t_L u_or (.A(left), .B(right), .Y(y));
  BUFx2_ASAP7_75t_L u_spare (.A(a), .Y());
  INVx1_ASAP7_75t_L u_spare_inv (.A(b), .Y());
endmodule
