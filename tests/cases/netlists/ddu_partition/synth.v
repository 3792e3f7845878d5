module ddu_partition (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n1), .QN(y));
endmodule
