// The first flop of chain 1 takes its scan input from a tie cell instead of scan_in[1].
// expect FAIL scan chains: .*TIELO
module scan_case (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low;
  wire a0, a1, b0, b1;
  TIELOx1_ASAP7_75t_R tie (.L(low));
  SDFHx1_ASAP7_75t_R f00 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R f01 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(a0), .QN(a1));
  BUFx2_ASAP7_75t_R out0 (.A(a1), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R f10 (.CLK(core_clk), .D(scan_in[1]), .SE(scan_en), .SI(low), .QN(b0));
  SDFHx1_ASAP7_75t_R f11 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_R out1 (.A(b1), .Y(scan_out[1]));
endmodule
