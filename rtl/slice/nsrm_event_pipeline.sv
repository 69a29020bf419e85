// Event pipeline, the only user of the CQ-to-vector map. Every map access
// reads its row in the cycle after the event is taken. A map write merges its
// byte into that row and writes it back in the following slot, which the top
// keeps free, so the next access to the row already sees the new byte.
// Mask-set events leave from the input register, so that they stop messages at
// once. Mask-clear events leave from the byte stage together with completions,
// so that a clear never reaches the bits ahead of a completion accepted before
// it, and a later mask-set of the same vector drops a clear still on its way.
module nsrm_event_pipeline
  import nsrm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sweep_active,
  input  logic [6:0] sweep_row,

  input  logic ev_valid,
  input  logic [SEV_W-1:0] ev_data,
  output logic ev_rsp_valid,
  output logic [7:0] ev_rsp_data,

  output logic mask_set_valid,
  output logic [3:0] mask_set_function,
  output logic [VEC_W-1:0] mask_set_vector,
  output logic mask_clear_valid,
  output logic [3:0] mask_clear_function,
  output logic [VEC_W-1:0] mask_clear_vector,
  output logic completion_valid,
  output logic [3:0] completion_function,
  output logic [VEC_W-1:0] completion_vector
);

  // Input register
  logic in_valid;
  slice_event_t in_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ev_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_event <= ev_data;
  end

  logic in_map_access;

  assign in_map_access = (in_event.kind == SEV_COMPLETION) || (in_event.kind == SEV_MAP_WRITE) || (in_event.kind == SEV_MAP_READ);

  assign mask_set_valid = in_valid && in_event.kind == SEV_MASK_SET;
  assign mask_set_function = in_event.local_function;
  assign mask_set_vector = in_event.id;

  // Read stage
  logic read_valid;
  logic [2:0] read_kind;
  logic [3:0] read_function;
  logic [5:0] read_queue;
  logic [7:0] read_write_byte;
  logic read_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      read_valid <= in_valid && in_map_access;
      read_clear <= in_valid && in_event.kind == SEV_MASK_CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    read_kind <= in_event.kind;
    read_function <= in_event.local_function;
    read_queue <= in_event.id;
    read_write_byte <= in_event.map_data;
  end

  // Map port
  logic write_slot;
  logic map_enable;
  logic map_write;
  logic [6:0] map_row;
  logic [63:0] map_write_data;
  logic [63:0] map_read_data;
  logic [7:0] read_byte;
  logic [63:0] merged_row;

  assign write_slot = read_valid && read_kind == SEV_MAP_WRITE;
  assign read_byte = map_read_data[8*read_queue[2:0] +: 8];

  // Byte merge with constant selects only. A variable part-select on the
  // left-hand side leaves Yosys as a select with a negative base, which the
  // netlist simulations in Verilator get wrong.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      if (read_queue[2:0] == 3'(index)) begin
        merged_row[8*index +: 8] = read_write_byte;
      end else begin
        merged_row[8*index +: 8] = map_read_data[8*index +: 8];
      end
    end
  end

  always_comb begin
    if (sweep_active) begin
      map_enable = 1'b1;
      map_write = 1'b1;
      map_row = sweep_row;
      map_write_data = '0;
    end else if (write_slot) begin
      map_enable = 1'b1;
      map_write = 1'b1;
      map_row = {read_function, read_queue[5:3]};
      map_write_data = merged_row;
    end else begin
      map_enable = in_valid && in_map_access;
      map_write = 1'b0;
      map_row = {in_event.local_function, in_event.id[5:3]};
      map_write_data = merged_row;
    end
  end

  nsrm_sram_128x64 u_map (
    .clk(clk),
    .chip_enable(map_enable),
    .write_enable(map_write),
    .address(map_row),
    .write_data(map_write_data),
    .read_data(map_read_data)
  );

  // Byte stage
  logic byte_completion;
  logic byte_map_read;
  logic byte_clear;
  logic [3:0] byte_function;
  logic [VEC_W-1:0] byte_vector;
  logic [7:0] byte_value;
  logic set_hits_read;
  logic set_hits_byte;

  assign set_hits_read = mask_set_valid && mask_set_function == read_function && mask_set_vector == read_queue;
  assign set_hits_byte = mask_set_valid && mask_set_function == byte_function && mask_set_vector == byte_vector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_completion <= 1'b0;
      byte_map_read <= 1'b0;
      byte_clear <= 1'b0;
    end else begin
      byte_completion <= read_valid && read_kind == SEV_COMPLETION;
      byte_map_read <= read_valid && read_kind == SEV_MAP_READ;
      byte_clear <= read_clear && !set_hits_read;
    end
  end

  always_ff @(posedge clk) begin
    byte_function <= read_function;
    byte_vector <= read_queue;
    byte_value <= read_byte;
  end

  assign mask_clear_valid = byte_clear && !set_hits_byte;
  assign mask_clear_function = byte_function;
  assign mask_clear_vector = byte_vector;

  assign completion_valid = byte_completion && byte_value[7];
  assign completion_function = byte_function;
  assign completion_vector = byte_value[VEC_W-1:0];

  // Map read answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_rsp_valid <= 1'b0;
    end else begin
      ev_rsp_valid <= byte_map_read;
    end
  end

  always_ff @(posedge clk) begin
    ev_rsp_data <= byte_map_read ? byte_value : 8'd0;
  end

endmodule
