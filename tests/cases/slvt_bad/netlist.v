module slvt_bad (a, y);
  input a;
  output y;
  wire n1, n2, n3;
  BUFx2_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_SL u4 (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_L tap ();
endmodule
