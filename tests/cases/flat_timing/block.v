// A block of two flops behind a clock buffer, placed twice in top.v
module tiny_block (core_clk, d_in, q_out);
  input core_clk;
  input d_in;
  output q_out;
  wire clk_local, stage_qn, stage_d;

  BUFx2_ASAP7_75t_L clock_buffer (.A(core_clk), .Y(clk_local));
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk_local), .D(d_in), .QN(stage_qn));
  INVx1_ASAP7_75t_L middle (.A(stage_qn), .Y(stage_d));
  DFFHQNx1_ASAP7_75t_L last (.CLK(clk_local), .D(stage_d), .QN(q_out));
endmodule
