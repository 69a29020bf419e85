// A block with a clock gate and three flops, placed twice in top.v
module tiny_block (core_clk, enable, d_in, q_out);
  input core_clk;
  input enable;
  input d_in;
  output q_out;
  wire clk_local, clk_gated, scan_low, first_qn, first_d, second_qn, second_d;

  BUFx2_ASAP7_75t_L clock_buffer (.A(core_clk), .Y(clk_local));
  TIELOx1_ASAP7_75t_L scan_tie (.L(scan_low));
  ICGx2_ASAP7_75t_L u_gate (.CLK(clk_local), .ENA(enable), .SE(scan_low), .GCLK(clk_gated));
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk_gated), .D(d_in), .QN(first_qn));
  INVx1_ASAP7_75t_L first_inverter (.A(first_qn), .Y(first_d));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk_gated), .D(first_d), .QN(second_qn));
  INVx1_ASAP7_75t_L second_inverter (.A(second_qn), .Y(second_d));
  DFFHQNx1_ASAP7_75t_L last (.CLK(clk_local), .D(second_d), .QN(q_out));
endmodule
