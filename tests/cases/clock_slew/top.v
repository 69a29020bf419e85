// Two block instances and a gated top flop between them
module tiny_top (core_clk, enable, d_in, q_out);
  input core_clk;
  input enable;
  input d_in;
  output q_out;
  wire gate_feed, hop_clk, scan_low, link_in, link_out, hop_qn;

  tiny_block u_slice0 (.core_clk(core_clk), .enable(enable), .d_in(d_in), .q_out(link_in));
  BUFx2_ASAP7_75t_L feed_buffer (.A(core_clk), .Y(gate_feed));
  TIELOx1_ASAP7_75t_L scan_tie (.L(scan_low));
  ICGx1_ASAP7_75t_L hop_gate (.CLK(gate_feed), .ENA(enable), .SE(scan_low), .GCLK(hop_clk));
  DFFHQNx1_ASAP7_75t_L hop (.CLK(hop_clk), .D(link_in), .QN(hop_qn));
  INVx1_ASAP7_75t_L hop_inverter (.A(hop_qn), .Y(link_out));
  tiny_block u_slice1 (.core_clk(core_clk), .enable(enable), .d_in(link_out), .q_out(q_out));
endmodule
