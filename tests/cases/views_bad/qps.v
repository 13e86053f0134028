module qps (clk, a, y);
  input clk;
  input a;
  output y;

  wire q_n;

  DFFHQNx1_ASAP7_75t_R held (.CLK(clk), .D(a), .QN(q_n));
  INVx1_ASAP7_75t_R out_inverter (.A(q_n), .Y(y));
endmodule
