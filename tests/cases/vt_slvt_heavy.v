// Netlist with 4 SLVT cells of 10, for the Vt share check
module vt_slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

  NAND2xp33_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_R g3 (.A(n2), .B(a), .Y(n3));
  NOR2xp33_ASAP7_75t_L g4 (.A(n3), .B(b), .Y(n4));
  INVx2_ASAP7_75t_L g5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R g6 (.A(n5), .Y(n6));
  INVx1_ASAP7_75t_SL g7 (.A(n6), .Y(n7));
  INVx1_ASAP7_75t_SL g8 (.A(n7), .Y(n8));
  NAND2xp5_ASAP7_75t_SL g9 (.A(n8), .B(a), .Y(n9));
  INVx3_ASAP7_75t_SL g10 (.A(n9), .Y(y));
  TAPCELL_ASAP7_75t_R tap1 ();
  TAPCELL_ASAP7_75t_R tap2 ();
endmodule
