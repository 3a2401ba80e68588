module cell_kinds_bad (a, clk, y);
  input a;
  input clk;
  output y;
  wire n1, n2;
  BUFx2_ASAP7_75t_R _000001_ (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r_reg (.CLK(clk), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R _000002_ (.A(n2), .Y(y));
endmodule
