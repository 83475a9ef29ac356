// Chain 1 sits behind a clock gate whose test enable is tied low, so it never shifts.
// expect ^scan_out\[1\].*FAIL
module scan_case (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low, gated;
  wire a0, a1, a2, b0, b1, b2;
  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R f00 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R f01 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L f02 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(a1), .QN(a2));
  BUFx2_ASAP7_75t_R out0 (.A(a2), .Y(scan_out[0]));
  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(low), .SE(low), .GCLK(gated));
  SDFHx1_ASAP7_75t_R f10 (.CLK(gated), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R f11 (.CLK(gated), .D(low), .SE(scan_en), .SI(b0), .QN(b1));
  SDFHx1_ASAP7_75t_R f12 (.CLK(gated), .D(low), .SE(scan_en), .SI(b1), .QN(b2));
  INVx1_ASAP7_75t_SL out1 (.A(b2), .Y(scan_out[1]));
endmodule
