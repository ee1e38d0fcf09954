// ============================================================================
// old_bad.v : the clone enabled by the test enable
// ============================================================================
module gated (clk, enable, scan, d0, d1, q0, q1);
  input clk, enable, scan, d0, d1;
  output q0, q1;
  wire gclk, gclk_column1, enable_copy;
  BUFx2_ASAP7_75t_R repeater (.A(enable), .Y(enable_copy));
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(scan), .GCLK(gclk));
  ICGx1_ASAP7_75t_R \u_gate.u_icg_column1  (.CLK(clk), .ENA(scan), .SE(scan), .GCLK(gclk_column1));
  DFFHQNx1_ASAP7_75t_R \r0_q$_DFF_P_  (.CLK(gclk), .D(d0), .QN(q0));
  DFFHQNx1_ASAP7_75t_R \r1_q$_DFF_P_  (.CLK(gclk_column1), .D(d1), .QN(q1));
endmodule
