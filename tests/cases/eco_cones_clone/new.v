// ============================================================================
// new.v : one gated register pair, gate whole
// ============================================================================
module gated (clk, enable, scan, d0, d1, q0, q1);
  input clk, enable, scan, d0, d1;
  output q0, q1;
  wire gclk;
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(scan), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R \r0_q$_DFF_P_  (.CLK(gclk), .D(d0), .QN(q0));
  DFFHQNx1_ASAP7_75t_R \r1_q$_DFF_P_  (.CLK(gclk), .D(d1), .QN(q1));
endmodule
