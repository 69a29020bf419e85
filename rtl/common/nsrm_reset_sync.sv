// Reset synchronizer. The two stages assert asynchronously and release after
// two clock edges. They keep their asynchronous reset and stay out of the scan
// chains. Two plain flops follow them, so that every synchronous reset and
// clock-gate enable sees the reset assert and release on a clock edge.
module nsrm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic timed_first;
  logic timed_second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The first of these flops samples an assertion that arrives at any time,
  // and the second gives it a cycle to settle before the reset fans out.
  always_ff @(posedge clk) begin
    timed_first <= stage2;
    timed_second <= timed_first;
  end

  // scan_mode passes the pin straight through
  assign rst_n_out = scan_mode ? rst_n_in : timed_second;

endmodule
