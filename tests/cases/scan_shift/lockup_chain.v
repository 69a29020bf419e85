`timescale 1ns/1ps
// Two chains of kit scan flops, each with a lockup latch on its hop from the
// early clock leaf to the late one. The late leaf lags by 50 ps, longer than
// the models' 10 ps from clock to output, so a hop without the latch would
// shift twice in one edge. lockup_chains.txt counts the latch of chain 1 as a
// register, so chain 1 must fail.
module lockup_case (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire leaf_early, leaf_late;
  wire first_0_qn, first_1_qn, first_link, second_0_qn, second_1_qn, second_2_qn, second_link;

  BUFx2_ASAP7_75t_L clock_early (.A(core_clk), .Y(leaf_early));
  assign #0.05 leaf_late = core_clk;

  SDFHx1_ASAP7_75t_L first_0 (.CLK(leaf_early), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_0_qn));
  SDFHx1_ASAP7_75t_L first_1 (.CLK(leaf_early), .D(1'b0), .SE(scan_en), .SI(first_0_qn), .QN(first_1_qn));
  DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(leaf_early), .D(first_1_qn), .Q(first_link));
  SDFHx1_ASAP7_75t_L first_2 (.CLK(leaf_late), .D(1'b0), .SE(scan_en), .SI(first_link), .QN(scan_out[0]));

  SDFHx1_ASAP7_75t_L second_0 (.CLK(leaf_early), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(second_0_qn));
  DLLx1_ASAP7_75t_L scan_lockup_1 (.CLK(leaf_early), .D(second_0_qn), .Q(second_link));
  SDFHx1_ASAP7_75t_L second_1 (.CLK(leaf_late), .D(1'b0), .SE(scan_en), .SI(second_link), .QN(second_1_qn));
  SDFHx1_ASAP7_75t_L second_2 (.CLK(leaf_late), .D(1'b0), .SE(scan_en), .SI(second_1_qn), .QN(second_2_qn));
  SDFHx1_ASAP7_75t_L second_3 (.CLK(leaf_late), .D(1'b0), .SE(scan_en), .SI(second_2_qn), .QN(scan_out[1]));
endmodule
