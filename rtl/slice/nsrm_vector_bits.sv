// Mask and pending bits of one function's MSI-X vectors, behind its own clock gate
module nsrm_vector_bits
  import nsrm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic mask_set,
  input  logic [NSRM_VECTORS-1:0] mask_set_select,
  input  logic mask_clear,
  input  logic [NSRM_VECTORS-1:0] mask_clear_select,
  input  logic completion_here,
  input  logic [NSRM_VECTORS-1:0] completion_select,
  input  logic cancel_here,
  input  logic [NSRM_VECTORS-1:0] cancel_select,
  input  logic put_back_here,
  input  logic [NSRM_VECTORS-1:0] put_back_select,
  input  logic pick_here,
  input  logic [NSRM_VECTORS-1:0] pick_select,
  input  logic free_here,
  input  logic [NSRM_VECTORS-1:0] free_select,

  output logic [NSRM_VECTORS-1:0] mask,
  output logic [NSRM_VECTORS-1:0] pending
);

  logic gate_enable;
  logic gated_clk;

  assign gate_enable = mask_set | mask_clear | completion_here | cancel_here | put_back_here | pick_here | free_here;

  nsrm_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // A free wins over everything else. A new completion wins over the pick of
  // the same vector, so an interrupt may be repeated but is never lost.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mask <= '1;
      pending <= '0;
    end else begin
      mask <= ((mask | ({NSRM_VECTORS{mask_set}} & mask_set_select)) & ~({NSRM_VECTORS{mask_clear}} & mask_clear_select))
              | ({NSRM_VECTORS{free_here}} & free_select);
      pending <= ((pending & ~({NSRM_VECTORS{pick_here}} & pick_select))
                  | ({NSRM_VECTORS{completion_here}} & completion_select)
                  | ({NSRM_VECTORS{cancel_here}} & cancel_select)
                  | ({NSRM_VECTORS{put_back_here}} & put_back_select))
                 & ~({NSRM_VECTORS{free_here}} & free_select);
    end
  end

endmodule
