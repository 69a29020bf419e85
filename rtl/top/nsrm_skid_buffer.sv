// Two-entry skid buffer with a registered ready
module nsrm_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic accept_enable,

  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic out_valid,
  input  logic out_take,
  output logic [WIDTH-1:0] out_data,
  output logic skid_valid
);

  logic in_transfer;
  logic out_free;
  logic out_load;
  logic skid_load;
  logic skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic out_clk;
  logic skid_clk;

  assign in_transfer = in_valid && in_ready;
  assign out_free = !out_valid || out_take;
  assign out_load = out_free && (skid_valid || in_transfer);
  assign skid_load = in_transfer && !out_free;
  assign skid_valid_next = skid_valid ? !out_free : skid_load;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || in_transfer;
      end
      skid_valid <= skid_valid_next;
      in_ready <= accept_enable && !skid_valid_next;
    end
  end

  // Data
  nsrm_clock_gate u_out_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  nsrm_clock_gate u_skid_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
