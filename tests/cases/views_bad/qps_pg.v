module qps (clk, a, y, VDD, VSS);
  input clk;
  input a;
  output y;
  inout VDD;
  inout VSS;

  wire q_n;

  DFFHQNx1_ASAP7_75t_R held (.CLK(clk), .D(a), .QN(q_n), .VDD(VDD), .VSS(VSS));
  INVx1_ASAP7_75t_R out_inverter (.A(q_n), .Y(y), .VDD(VSS), .VSS(VSS));
endmodule
