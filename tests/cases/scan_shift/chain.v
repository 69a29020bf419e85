// Two chains of kit scan flops, both whole.
module scan_case (core_clk, scan_en, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire first_0_qn, first_1_qn, second_0_qn, second_1_qn, second_2_qn, link;

  SDFHx1_ASAP7_75t_L first_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_0_qn));
  SDFHx1_ASAP7_75t_L first_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first_0_qn), .QN(first_1_qn));
  SDFHx1_ASAP7_75t_L first_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first_1_qn), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L second_0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(second_0_qn));
  BUFx2_ASAP7_75t_L link_buffer (.A(second_0_qn), .Y(link));
  SDFHx1_ASAP7_75t_L second_1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(link), .QN(second_1_qn));
  SDFHx1_ASAP7_75t_L second_2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(second_1_qn), .QN(second_2_qn));
  SDFHx1_ASAP7_75t_L second_3 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(second_2_qn), .QN(scan_out[1]));
endmodule
