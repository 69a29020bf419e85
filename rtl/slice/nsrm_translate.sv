// Command translation pipeline of a slice. A command reads its attach entry,
// runs the partition checks and reads both extent lookups from the four
// interleaved banks in one cycle, then the SEC-DED decode fixes single-bit
// errors. Table tokens ride the same stages, so an attach write lands in the
// attach stage and an extent write in the bank stage, in dispatch order.
module nsrm_translate
  import nsrm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic sweep_active,
  input  logic [7:0] sweep_row,
  input  logic [SLICE_FUNCTIONS*QUEUES-1:0] sq_valid,

  input  logic dsp_valid,
  input  logic [DSP_W-1:0] dsp_data,
  output logic res_valid,
  output logic [RES_W-1:0] res_data
);

  // Input register
  logic in_valid;
  logic [DSP_W-1:0] in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= dsp_data;
  end

  dsp_command_t in_command;
  dsp_token_t in_token;
  logic [1:0] in_kind;
  logic in_is_command;
  logic in_is_read;
  logic in_is_write;
  logic in_attach_token;

  assign in_kind = in_data[1:0];
  assign in_command = in_data[2 +: $bits(dsp_command_t)];
  assign in_token = in_data[DSP_W-1:2];
  assign in_is_command = in_kind == DSP_COMMAND;
  assign in_is_read = in_kind == DSP_READ;
  assign in_is_write = in_kind == DSP_WRITE;
  assign in_attach_token = in_token.table_select == TBL_ATTACH;

  // Attach table port
  logic attach_enable;
  logic attach_write;
  logic [7:0] attach_row;
  logic [63:0] attach_write_data;
  // An attach entry fills only the low 23 bits of its row.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] attach_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    attach_enable = sweep_active;
    attach_write = sweep_active;
    attach_row = sweep_row;
    attach_write_data = '0;
    if (!sweep_active && in_valid) begin
      if (in_is_command) begin
        attach_enable = 1'b1;
        attach_row = {in_command.local_function, in_command.ns_index};
      end else if (in_attach_token && (in_is_read || in_is_write)) begin
        attach_enable = 1'b1;
        attach_write = in_is_write;
        attach_row = in_token.address[7:0];
        attach_write_data = {41'd0, in_token.write_data[22:0]};
      end
    end
  end

  nsrm_sram_256x64 u_attach (
    .clk(clk),
    .chip_enable(attach_enable),
    .write_enable(attach_write),
    .address(attach_row),
    .write_data(attach_write_data),
    .read_data(attach_read_data)
  );

  // Attach stage
  logic attach_valid;
  logic attach_is_command;
  logic attach_is_read;
  logic attach_is_write;
  logic [1:0] attach_table;
  logic attach_func_bad;
  logic attach_sq_bad;
  logic attach_ns_bad;
  logic attach_write_opcode;
  logic attach_split;
  logic [EXTENT_INDEX_W-1:0] attach_first;
  logic [11:0] attach_last;
  logic [EXTENT_INDEX_W-1:0] attach_address;
  logic [CODEWORD_W-1:0] attach_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attach_valid <= 1'b0;
    end else begin
      attach_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    attach_is_command <= in_is_command;
    attach_is_read <= in_is_read;
    attach_is_write <= in_is_write;
    attach_table <= in_token.table_select;
    attach_func_bad <= in_command.func_bad;
    attach_sq_bad <= in_command.sq_bad || !sq_valid[{in_command.local_function, in_command.sq_id}];
    attach_ns_bad <= in_command.ns_bad;
    attach_write_opcode <= in_command.write;
    attach_split <= in_command.split;
    attach_first <= in_command.first_extent[EXTENT_INDEX_W-1:0];
    attach_last <= {1'b0, in_command.first_extent} + {11'd0, in_command.split};
    attach_address <= in_token.address;
    attach_payload <= in_token.write_data;
  end

  // Partition checks
  logic entry_valid;
  logic entry_protected;
  logic [EXTENT_INDEX_W-1:0] entry_base;
  logic [10:0] entry_size;
  logic [12:0] last_index;
  logic [EXTENT_INDEX_W-1:0] first_index;
  logic [3:0] check_status;

  assign entry_valid = attach_read_data[0];
  assign entry_protected = attach_read_data[1];
  assign entry_base = attach_read_data[11:2];
  assign entry_size = attach_read_data[22:12];
  assign last_index = {3'd0, entry_base} + {1'b0, attach_last};
  assign first_index = entry_base + attach_first;

  always_comb begin
    if (attach_func_bad) begin
      check_status = ST_BAD_FUNCTION;
    end else if (attach_sq_bad) begin
      check_status = ST_BAD_SQ;
    end else if (attach_ns_bad || !entry_valid) begin
      check_status = ST_BAD_NAMESPACE;
    end else if (attach_last >= {1'b0, entry_size}) begin
      check_status = ST_LBA_RANGE;
    end else if (last_index >= 13'd1024) begin
      check_status = ST_INDEX_RANGE;
    end else if (attach_write_opcode && entry_protected) begin
      check_status = ST_WRITE_PROTECT;
    end else begin
      check_status = ST_OK;
    end
  end

  // Index stage
  logic index_valid;
  logic index_is_command;
  logic index_is_read;
  logic index_is_write;
  logic [1:0] index_table;
  logic [3:0] index_status;
  logic index_split;
  logic [EXTENT_INDEX_W-1:0] index_value;
  logic [CODEWORD_W-1:0] index_payload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= attach_valid;
    end
  end

  // An attach read puts its entry in the payload, which carries it to the result.
  always_ff @(posedge clk) begin
    index_is_command <= attach_is_command;
    index_is_read <= attach_is_read;
    index_is_write <= attach_is_write;
    index_table <= attach_table;
    index_status <= check_status;
    index_split <= attach_split;
    index_value <= attach_is_command ? first_index : attach_address;
    if (!attach_is_command && attach_is_read && attach_table == TBL_ATTACH) begin
      index_payload <= {11'd0, attach_read_data[22:0]};
    end else begin
      index_payload <= attach_payload;
    end
  end

  // Extent bank ports
  logic index_extent_token;
  logic [1:0] first_bank;
  logic [1:0] second_bank;
  logic [7:0] bank_row;
  logic [7:0] bank_row_next;
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [3:0][7:0] bank_address;
  logic [CODEWORD_W-1:0] bank_write_data;
  logic [3:0][CODEWORD_W-1:0] bank_read_data;

  assign index_extent_token = !index_is_command && (index_is_read || index_is_write) && (index_table == TBL_EXTENT || index_table == TBL_EXTENT_RAW);
  assign first_bank = index_value[1:0];
  assign second_bank = index_value[1:0] + 2'd1;
  assign bank_row = index_value[EXTENT_INDEX_W-1:2];
  assign bank_row_next = bank_row + 8'd1;
  assign bank_write_data = sweep_active ? '0 : index_payload;

  // The second lookup of a split command is always in the next bank, and
  // only bank 0 can hold it one row further on.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = sweep_active;
      bank_write[b] = sweep_active;
      bank_address[b] = sweep_active ? sweep_row : bank_row;
      if (!sweep_active && index_valid) begin
        if (index_is_command) begin
          bank_enable[b] = (first_bank == b[1:0]) || (index_split && second_bank == b[1:0]);
        end else if (index_extent_token) begin
          bank_enable[b] = first_bank == b[1:0];
          bank_write[b] = index_is_write && first_bank == b[1:0];
        end
      end
    end
    if (!sweep_active && first_bank == 2'd3) begin
      bank_address[0] = bank_row_next;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    nsrm_sram_256x34 u_bank (
      .clk(clk),
      .chip_enable(bank_enable[b]),
      .write_enable(bank_write[b]),
      .address(bank_address[b]),
      .write_data(bank_write_data),
      .read_data(bank_read_data[b])
    );
  end

  // Bank stage
  logic bank_valid;
  logic bank_is_command;
  logic bank_is_read;
  logic [1:0] bank_table;
  logic [3:0] bank_status;
  logic bank_split;
  logic [1:0] bank_first;
  logic [22:0] bank_attach_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_is_command <= index_is_command;
    bank_is_read <= index_is_read;
    bank_table <= index_table;
    bank_status <= index_status;
    bank_split <= index_split;
    bank_first <= first_bank;
    bank_attach_entry <= index_payload[22:0];
  end

  // SEC-DED decode of both lookups
  logic [CODEWORD_W-1:0] first_word;
  logic [CODEWORD_W-1:0] second_word;
  logic [26:0] first_data;
  logic [26:0] second_data;
  logic first_corrected;
  logic second_corrected;
  logic first_uncorrectable;
  logic second_uncorrectable;

  assign first_word = bank_read_data[bank_first];
  assign second_word = bank_read_data[bank_first + 2'd1];

  nsrm_secded_decode u_first_decode (
    .codeword(first_word),
    .data(first_data),
    .corrected(first_corrected),
    .uncorrectable(first_uncorrectable)
  );

  nsrm_secded_decode u_second_decode (
    .codeword(second_word),
    .data(second_data),
    .corrected(second_corrected),
    .uncorrectable(second_uncorrectable)
  );

  // Decode stage
  logic decode_valid;
  logic decode_is_command;
  logic decode_is_read;
  logic [1:0] decode_table;
  logic [3:0] decode_status;
  logic decode_split;
  logic [26:0] decode_first;
  logic [26:0] decode_second;
  logic decode_first_corrected;
  logic decode_second_corrected;
  logic decode_first_uncorrectable;
  logic decode_second_uncorrectable;
  logic [CODEWORD_W-1:0] decode_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= bank_valid;
    end
  end

  always_ff @(posedge clk) begin
    decode_is_command <= bank_is_command;
    decode_is_read <= bank_is_read;
    decode_table <= bank_table;
    decode_status <= bank_status;
    decode_split <= bank_split;
    decode_first <= first_data;
    decode_second <= second_data;
    decode_first_corrected <= first_corrected;
    decode_second_corrected <= second_corrected;
    decode_first_uncorrectable <= first_uncorrectable;
    decode_second_uncorrectable <= second_uncorrectable;
    decode_raw <= (bank_table == TBL_ATTACH) ? {11'd0, bank_attach_entry} : first_word;
  end

  // Final status, uncorrectable ahead of not mapped
  logic [3:0] final_status;
  logic translated;
  logic [CODEWORD_W-1:0] read_value;
  result_t result;

  always_comb begin
    if (decode_status != ST_OK) begin
      final_status = decode_status;
    end else if (decode_first_uncorrectable || (decode_split && decode_second_uncorrectable)) begin
      final_status = ST_UNCORRECTABLE;
    end else if (!decode_first[26] || (decode_split && !decode_second[26])) begin
      final_status = ST_EXTENT_INVALID;
    end else begin
      final_status = ST_OK;
    end
  end

  assign translated = final_status == ST_OK;

  always_comb begin
    read_value = '0;
    if (decode_is_read) begin
      case (decode_table)
        TBL_ATTACH: read_value = decode_raw;
        TBL_EXTENT: read_value = {2'd0, decode_first_uncorrectable, decode_first_corrected, 3'd0, decode_first};
        TBL_EXTENT_RAW: read_value = decode_raw;
        default: read_value = '0;
      endcase
    end
  end

  always_comb begin
    result = '0;
    if (decode_is_command) begin
      result.status = final_status;
      if (translated) begin
        result.first_extent = decode_first[PHYS_EXTENT_W-1:0];
        result.corrected_first = decode_first_corrected;
        if (decode_split) begin
          result.second_extent = decode_second[PHYS_EXTENT_W-1:0];
          result.corrected_second = decode_second_corrected;
        end
      end
    end else begin
      result.token = 1'b1;
      {result.second_extent, result.first_extent} = {{(2*PHYS_EXTENT_W-CODEWORD_W){1'b0}}, read_value};
    end
  end

  // Result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= decode_valid;
    end
  end

  // The data is zero between results, so the top can merge slices with an OR.
  always_ff @(posedge clk) begin
    res_data <= decode_valid ? result : '0;
  end

endmodule
