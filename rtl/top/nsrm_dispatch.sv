// Turns the command at the skid buffer output into the slice command word, or
// takes a pending table token in its place, and loads the dispatch station of
// the target slice. Nothing is dispatched without a free completion entry. A
// token waits for the commands that the skid buffer held when it arrived, since
// they were accepted before its register request, and then goes ahead of the
// commands that came after it.
module nsrm_dispatch
  import nsrm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Command at the skid buffer output
  input  logic command_valid,
  input  logic command_behind,
  input  logic [CMD_IN_W-1:0] command,
  output logic command_take,

  // Table token from the register port
  input  logic token_valid,
  input  logic [2:0] token_slice,
  input  logic [DSP_W-1:0] token_word,
  output logic token_take,

  // Completion buffer allocation
  input  logic credit_ok,
  output logic alloc_valid,
  output logic alloc_token,
  output logic alloc_split,
  output logic alloc_write,
  output logic [15:0] alloc_tag,
  output logic [7:0] alloc_function,
  output logic [15:0] alloc_sq_id,
  output logic [7:0] alloc_opcode,
  output logic [15:0] alloc_nlb,
  output logic [15:0] alloc_slba_low,

  // Dispatch stations
  output logic [SLICES-1:0] dsp_valid,
  output logic [SLICES-1:0][DSP_W-1:0] dsp_data
);

  localparam int COMMAND_PAD = DSP_BODY_W - $bits(dsp_command_t);

  logic [7:0] function_number;
  logic [31:0] nsid;
  logic [7:0] opcode;
  logic [63:0] slba;
  logic [15:0] nlb;
  logic [15:0] tag;
  logic [15:0] sq_id;

  assign function_number = command[7:0];
  assign nsid = command[39:8];
  assign opcode = command[47:40];
  assign slba = command[111:48];
  assign nlb = command[127:112];
  assign tag = command[143:128];
  assign sq_id = command[159:144];

  // Command word
  dsp_command_t command_word;
  logic low_carry;

  // NLB is below 2^16, so the last extent differs from the first exactly when
  // SLBA[15:0] + NLB carries, that is when SLBA[15:0] > ~NLB. A carry out of
  // bit 63 needs SLBA[63:16] all ones, and such a first extent saturates and
  // fails the size check anyway.
  assign low_carry = slba[15:0] > ~nlb;

  always_comb begin
    command_word.local_function = function_number[3:0];
    command_word.func_bad = function_number[7];
    command_word.ns_index = nsid[3:0] - 4'd1;
    command_word.ns_bad = (nsid == 32'd0) || (nsid > 32'd16);
    command_word.write = (opcode == 8'h01) || (opcode == 8'h04) || (opcode == 8'h08) || (opcode == 8'h09);
    command_word.first_extent = (slba[63:27] != '0) ? 11'h7ff : slba[26:16];
    command_word.split = low_carry;
    command_word.sq_id = sq_id[5:0];
    command_word.sq_bad = sq_id[15:6] != '0;
  end

  // Commands ahead of a token
  logic token_seen;
  logic [1:0] token_ahead;
  logic [1:0] ahead_count;
  logic token_first;

  assign ahead_count = token_seen ? token_ahead : {1'b0, command_valid} + {1'b0, command_behind};
  assign token_first = token_valid && ahead_count == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_seen <= 1'b0;
      token_ahead <= '0;
    end else begin
      token_seen <= token_valid && !token_take;
      token_ahead <= ahead_count - {1'b0, command_take};
    end
  end

  // Dispatch choice
  logic [2:0] target_slice;
  logic [DSP_W-1:0] dispatch_word;
  logic [SLICES-1:0] station_load;

  assign token_take = token_first && credit_ok;
  assign command_take = command_valid && credit_ok && !token_first;
  assign alloc_valid = token_take || command_take;
  assign alloc_token = token_first;
  assign target_slice = token_first ? token_slice : function_number[6:4];
  assign dispatch_word = token_first ? token_word : {{COMMAND_PAD{1'b0}}, command_word, DSP_COMMAND};
  assign station_load = {SLICES{alloc_valid}} & (SLICES'(1) << target_slice);

  // Completion entry fields
  assign alloc_split = command_word.split;
  assign alloc_write = command_word.write;
  assign alloc_tag = tag;
  assign alloc_function = function_number;
  assign alloc_sq_id = sq_id;
  assign alloc_opcode = opcode;
  assign alloc_nlb = nlb;
  assign alloc_slba_low = slba[15:0];

  // Dispatch stations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= '0;
    end else begin
      dsp_valid <= station_load;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_station
    logic station_clk;
    logic [DSP_W-1:0] station_data;

    nsrm_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(station_load[s]),
      .test_enable(scan_en),
      .gated_clk(station_clk)
    );

    always_ff @(posedge station_clk) begin
      station_data <= dispatch_word;
    end

    assign dsp_data[s] = station_data;
  end

endmodule
