// In-order completion buffer of the command pipeline. An entry is allocated at
// dispatch with the fields that the slice does not carry. Because the slice
// latency is fixed, each result belongs to the oldest entry still waiting for
// one. The head entry leaves through the cmd_out register, and a table token
// at the head answers the register port in the cycle in which that register
// frees, after the transfer of the command ahead of it.
module nsrm_completion_buffer
  import nsrm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Allocation at dispatch
  input  logic alloc_valid,
  input  logic alloc_token,
  input  logic alloc_split,
  input  logic alloc_write,
  input  logic [15:0] alloc_tag,
  input  logic [7:0] alloc_function,
  input  logic [15:0] alloc_sq_id,
  input  logic [7:0] alloc_opcode,
  input  logic [15:0] alloc_nlb,
  input  logic [15:0] alloc_slba_low,
  output logic credit_ok,

  // Slice results
  input  logic [SLICES-1:0] res_valid,
  input  logic [SLICES-1:0][RES_W-1:0] res_data,

  // Translated command out
  output logic cmd_out_valid,
  input  logic cmd_out_ready,
  output logic [CMD_OUT_W-1:0] cmd_out_data,

  // Table token answers
  output logic token_done,
  output logic [31:0] token_read_data,

  // Error counter events
  output logic count_command_error,
  output logic count_corrected,
  output logic count_uncorrectable
);

  localparam int ENTRIES = 16;

  typedef struct packed {
    logic token;
    logic write;
    logic split;
    logic [15:0] slba_low;
    logic [15:0] nlb;
    logic [7:0] opcode;
    logic [15:0] sq_id;
    logic [7:0] function_number;
    logic [15:0] tag;
  } entry_request_t;

  typedef struct packed {
    logic [PHYS_EXTENT_W-1:0] second_extent;
    logic [PHYS_EXTENT_W-1:0] first_extent;
    logic corrected_second;
    logic corrected_first;
    logic [3:0] status;
  } entry_result_t;

  // Return stations
  logic [SLICES-1:0] return_valid;
  entry_result_t [SLICES-1:0] return_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= res_valid;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_return
    logic station_clk;
    // The slice's token flag is not stored, because each entry records its own kind.
    /* verilator lint_off UNUSEDSIGNAL */
    result_t incoming;
    /* verilator lint_on UNUSEDSIGNAL */
    entry_result_t station_data;

    assign incoming = res_data[s];

    nsrm_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(res_valid[s]),
      .test_enable(scan_en),
      .gated_clk(station_clk)
    );

    always_ff @(posedge station_clk) begin
      station_data.second_extent <= incoming.second_extent;
      station_data.first_extent <= incoming.first_extent;
      station_data.corrected_second <= incoming.corrected_second;
      station_data.corrected_first <= incoming.corrected_first;
      station_data.status <= incoming.status;
    end

    assign return_data[s] = station_data;
  end

  // Result merge
  logic merge_valid;
  entry_result_t merge_data;

  assign merge_valid = |return_valid;

  always_comb begin
    merge_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      merge_data = merge_data | ({$bits(entry_result_t){return_valid[s]}} & return_data[s]);
    end
  end

  // Entries
  logic [3:0] alloc_pointer;
  logic [3:0] result_pointer;
  logic [3:0] head_pointer;
  logic [4:0] used_count;
  logic [4:0] done_count;
  entry_request_t alloc_request;
  entry_request_t [ENTRIES-1:0] entry_request;
  entry_result_t [ENTRIES-1:0] entry_result;

  always_comb begin
    alloc_request.token = alloc_token;
    alloc_request.write = alloc_write;
    alloc_request.split = alloc_split;
    alloc_request.slba_low = alloc_slba_low;
    alloc_request.nlb = alloc_nlb;
    alloc_request.opcode = alloc_opcode;
    alloc_request.sq_id = alloc_sq_id;
    alloc_request.function_number = alloc_function;
    alloc_request.tag = alloc_tag;
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic request_clk;
    logic result_clk;
    entry_request_t request_data;
    entry_result_t result_data;

    nsrm_clock_gate u_request_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(alloc_valid && alloc_pointer == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(request_clk)
    );

    nsrm_clock_gate u_result_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(merge_valid && result_pointer == 4'(i)),
      .test_enable(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge request_clk) begin
      request_data <= alloc_request;
    end

    always_ff @(posedge result_clk) begin
      result_data <= merge_data;
    end

    assign entry_request[i] = request_data;
    assign entry_result[i] = result_data;
  end

  // Head
  entry_request_t head_request;
  entry_result_t head_result;
  logic head_done;
  logic out_free;
  logic out_load;
  logic token_retire;
  logic retire;

  assign head_request = entry_request[head_pointer];
  assign head_result = entry_result[head_pointer];
  assign head_done = done_count != '0;
  assign out_free = !cmd_out_valid || cmd_out_ready;
  assign out_load = head_done && !head_request.token && out_free;
  assign token_retire = head_done && head_request.token && out_free;
  assign retire = out_load || token_retire;
  assign credit_ok = !used_count[4];

  // Output format
  logic head_ok;
  logic head_split;
  logic [CMD_OUT_W-1:0] out_format;

  assign head_ok = head_result.status == ST_OK;
  assign head_split = head_ok && head_request.split;

  always_comb begin
    out_format[15:0] = head_request.tag;
    out_format[23:16] = head_request.function_number;
    out_format[39:24] = head_request.sq_id;
    out_format[47:40] = head_request.opcode;
    out_format[63:48] = head_request.nlb;
    out_format[71:64] = {4'b0, head_result.status};
    out_format[113:72] = head_ok ? {head_result.first_extent, head_request.slba_low} : '0;
    out_format[139:114] = head_split ? head_result.second_extent : '0;
    out_format[140] = head_split;
    out_format[141] = head_ok && head_result.corrected_first;
    out_format[142] = head_split && head_result.corrected_second;
    out_format[143] = head_request.write;
  end

  // Pointers, counts and events
  logic out_transfer;
  logic [7:0] out_status;

  assign out_transfer = cmd_out_valid && cmd_out_ready;
  assign out_status = cmd_out_data[71:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      result_pointer <= '0;
      head_pointer <= '0;
      used_count <= '0;
      done_count <= '0;
      cmd_out_valid <= 1'b0;
      token_done <= 1'b0;
      count_command_error <= 1'b0;
      count_corrected <= 1'b0;
      count_uncorrectable <= 1'b0;
    end else begin
      if (alloc_valid) begin
        alloc_pointer <= alloc_pointer + 4'd1;
      end
      if (merge_valid) begin
        result_pointer <= result_pointer + 4'd1;
      end
      if (retire) begin
        head_pointer <= head_pointer + 4'd1;
      end
      used_count <= used_count + {4'b0, alloc_valid} - {4'b0, retire};
      done_count <= done_count + {4'b0, merge_valid} - {4'b0, retire};
      if (out_free) begin
        cmd_out_valid <= out_load;
      end
      token_done <= token_retire;
      count_command_error <= out_transfer && out_status != 8'h00;
      count_corrected <= out_transfer && out_status == 8'h00 && (cmd_out_data[141] || cmd_out_data[142]);
      count_uncorrectable <= out_transfer && out_status == {4'b0, ST_UNCORRECTABLE};
    end
  end

  // Output register
  logic out_clk;

  nsrm_clock_gate u_out_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      cmd_out_data <= '0;
    end else begin
      cmd_out_data <= out_format;
    end
  end

  // Token read data, low bits of the two extent fields
  logic token_clk;

  nsrm_clock_gate u_token_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(token_retire),
    .test_enable(scan_en),
    .gated_clk(token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_read_data <= {head_result.second_extent[5:0], head_result.first_extent};
  end

endmodule
