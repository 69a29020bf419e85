// The gate is held open while the domain's reset is asserted, so that the
// synchronous reset reaches every register behind it.
module nsrm_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_request;

  assign open_request = enable | ~rst_n;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(open_request),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
