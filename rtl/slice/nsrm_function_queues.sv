// Limits, counts and SQ and CQ valid bits of one function, behind its own clock gate
module nsrm_function_queues
  import nsrm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,

  input  logic sq_limit_write,
  input  logic cq_limit_write,
  input  logic vector_limit_write,
  input  logic [6:0] limit_value,
  input  logic sq_count_write,
  input  logic cq_count_write,
  input  logic vector_count_write,
  input  logic [6:0] count_value,
  input  logic [QUEUES-1:0] sq_valid_set,
  input  logic [QUEUES-1:0] sq_valid_clear,
  input  logic [QUEUES-1:0] cq_valid_set,
  input  logic [QUEUES-1:0] cq_valid_clear,

  output logic [6:0] sq_limit,
  output logic [6:0] cq_limit,
  output logic [6:0] vector_limit,
  output logic [6:0] sq_count,
  output logic [6:0] cq_count,
  output logic [6:0] vector_count,
  output logic [QUEUES-1:0] sq_valid,
  output logic [QUEUES-1:0] cq_valid
);

  logic gated_clk;

  nsrm_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sq_limit <= 7'(QUEUES);
      cq_limit <= 7'(QUEUES);
      vector_limit <= 7'(NSRM_VECTORS);
      sq_count <= '0;
      cq_count <= '0;
      vector_count <= '0;
      sq_valid <= '0;
      cq_valid <= '0;
    end else begin
      if (sq_limit_write) begin
        sq_limit <= limit_value;
      end
      if (cq_limit_write) begin
        cq_limit <= limit_value;
      end
      if (vector_limit_write) begin
        vector_limit <= limit_value;
      end
      if (sq_count_write) begin
        sq_count <= count_value;
      end
      if (cq_count_write) begin
        cq_count <= count_value;
      end
      if (vector_count_write) begin
        vector_count <= count_value;
      end
      sq_valid <= (sq_valid | sq_valid_set) & ~sq_valid_clear;
      cq_valid <= (cq_valid | cq_valid_set) & ~cq_valid_clear;
    end
  end

endmodule
