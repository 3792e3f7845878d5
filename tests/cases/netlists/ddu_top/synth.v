module ddu_top (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  ddu_partition u_part0 (.clk(clk), .a(a), .b(b), .y(y));
endmodule
