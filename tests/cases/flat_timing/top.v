// Two block instances with a top flop between them
module tiny_top (core_clk, d_in, q_out);
  input core_clk;
  input d_in;
  output q_out;
  wire link_in, link_out, hop_qn;

  tiny_block u_slice0 (.core_clk(core_clk), .d_in(d_in), .q_out(link_in));
  DFFHQNx1_ASAP7_75t_L hop (.CLK(core_clk), .D(link_in), .QN(hop_qn));
  INVx1_ASAP7_75t_L hop_inverter (.A(hop_qn), .Y(link_out));
  tiny_block u_slice1 (.core_clk(core_clk), .d_in(link_out), .q_out(q_out));
endmodule
