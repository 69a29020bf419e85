// Four-state model of the kit's clock-gate cell. The latch is open while CLK
// is low. While the latched enable is unknown the output is held unknown
// without edges, so that no register behind the gate takes a value from a
// clock that may not have run.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latched !== (ENA | SE)) begin
      enable_latched = 1'bx;
    end
  end

  assign GCLK = enable_latched === 1'b1 ? CLK : enable_latched === 1'b0 ? 1'b0 : 1'bx;

endmodule
