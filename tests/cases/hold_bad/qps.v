module qps (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk_1, launch_q;
  BUFx2_ASAP7_75t_R clk_buffer (.A(clk), .Y(clk_1));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_q));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_1), .D(launch_q), .QN(q));
endmodule
