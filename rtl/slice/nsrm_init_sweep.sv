// Row counter that clears every memory of the slice after reset
module nsrm_init_sweep
  import nsrm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic sweep_active,
  output logic [7:0] sweep_row,
  output logic init_done
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
      init_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'(INIT_CYCLES - 1)) begin
        sweep_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

endmodule
