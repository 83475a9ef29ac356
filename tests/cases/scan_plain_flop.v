// Both chains shift, but a plain flop that is not a synchronizer stays off them. The reset
// synchronizer's two flops are off the chains too and listed, so they must pass.
// expect ^FAIL: unlisted flip-flops off the chains: 1 (pending_flag\$_DFF_P_)
module scan_case (core_clk, core_rst_n, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low, high, reset_stage, reset_core, pending, pending_next;
  wire a0, a1, b0, b1;
  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  TIEHIx1_ASAP7_75t_R tie_high (.H(high));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.stage1$_DFF_PN0_  (.CLK(core_clk), .D(high), .QN(reset_stage),
      .RESETN(core_rst_n), .SETN(high));
  DFFASRHQNx1_ASAP7_75t_R \u_core_reset.stage2$_DFF_PN0_  (.CLK(core_clk), .D(reset_stage), .QN(reset_core),
      .RESETN(core_rst_n), .SETN(high));
  DFFHQNx2_ASAP7_75t_R \pending_flag$_DFF_P_  (.CLK(core_clk), .D(pending_next), .QN(pending));
  NOR2xp33_ASAP7_75t_R pending_gate (.A(pending), .B(reset_core), .Y(pending_next));
  SDFHx1_ASAP7_75t_R f00 (.CLK(core_clk), .D(pending), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R f01 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(a0), .QN(a1));
  BUFx2_ASAP7_75t_R out0 (.A(a1), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R f10 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L f11 (.CLK(core_clk), .D(low), .SE(scan_en), .SI(b0), .QN(b1));
  INVx1_ASAP7_75t_SL out1 (.A(b1), .Y(scan_out[1]));
endmodule
