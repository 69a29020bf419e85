// Saturating error counter, cleared by any register write
module nsrm_error_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic increment,
  input  logic clear,
  output logic [15:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (increment && count != 16'hffff) begin
      count <= count + 16'd1;
    end
  end

endmodule
