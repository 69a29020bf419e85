// Queue manager of the slice. A request reads its function's limits, counts
// and the valid bit of its queue in the first cycle, makes the slice's checks
// in the second, and in the third writes the result into the function's
// registers and answers on qm_done. A vector free sets the mask and clears
// the pending bits of the freed vectors in that same cycle.
module nsrm_queue_manager
  import nsrm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic qm_valid,
  input  logic [QM_W-1:0] qm_data,
  output logic qm_done,
  output logic [QM_RSP_W-1:0] qm_rsp,

  input  logic [SLICE_FUNCTIONS-1:0][NSRM_VECTORS-1:0] mask_bits,
  input  logic [SLICE_FUNCTIONS-1:0][NSRM_VECTORS-1:0] pending_bits,
  output logic [SLICE_FUNCTIONS-1:0][QUEUES-1:0] sq_valid,
  output logic [SLICE_FUNCTIONS-1:0][6:0] vector_count,
  output logic free_valid,
  output logic [3:0] free_function,
  output logic [6:0] free_low,
  output logic [6:0] free_high
);

  // Per-function registers
  logic [SLICE_FUNCTIONS-1:0][6:0] sq_limit;
  logic [SLICE_FUNCTIONS-1:0][6:0] cq_limit;
  logic [SLICE_FUNCTIONS-1:0][6:0] vector_limit;
  logic [SLICE_FUNCTIONS-1:0][6:0] sq_count;
  logic [SLICE_FUNCTIONS-1:0][6:0] cq_count;
  logic [SLICE_FUNCTIONS-1:0][QUEUES-1:0] cq_valid;

  // Request register
  logic request_valid;
  qm_request_t request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= qm_valid;
    end
  end

  always_ff @(posedge clk) begin
    request <= qm_data;
  end

  // Function lookup
  logic request_sq;
  logic request_cq;
  logic [6:0] function_sq_limit;
  logic [6:0] function_cq_limit;
  logic [6:0] function_vector_limit;
  logic [6:0] function_sq_count;
  logic [6:0] function_cq_count;
  logic [6:0] function_vector_count;
  logic [QUEUES-1:0] function_sq_valid;
  logic [QUEUES-1:0] function_cq_valid;
  logic [63:0] function_mask;
  logic [63:0] function_pending;
  logic [31:0] read_word;

  assign request_sq = (request.op == QOP_SQ_CREATE) || (request.op == QOP_SQ_DELETE);
  assign request_cq = (request.op == QOP_CQ_CREATE) || (request.op == QOP_CQ_DELETE);
  assign function_sq_limit = sq_limit[request.local_function];
  assign function_cq_limit = cq_limit[request.local_function];
  assign function_vector_limit = vector_limit[request.local_function];
  assign function_sq_count = sq_count[request.local_function];
  assign function_cq_count = cq_count[request.local_function];
  assign function_vector_count = vector_count[request.local_function];
  assign function_sq_valid = sq_valid[request.local_function];
  assign function_cq_valid = cq_valid[request.local_function];
  assign function_mask = 64'(mask_bits[request.local_function]);
  assign function_pending = 64'(pending_bits[request.local_function]);

  always_comb begin
    case (request.register_select)
      4'd0: read_word = 32'(function_sq_limit);
      4'd1: read_word = 32'(function_cq_limit);
      4'd2: read_word = 32'(function_vector_limit);
      4'd4: read_word = 32'(function_sq_count);
      4'd5: read_word = 32'(function_cq_count);
      4'd6: read_word = 32'(function_vector_count);
      4'd8: read_word = function_sq_valid[31:0];
      4'd9: read_word = function_sq_valid[63:32];
      4'd10: read_word = function_cq_valid[31:0];
      4'd11: read_word = function_cq_valid[63:32];
      4'd12: read_word = function_mask[31:0];
      4'd13: read_word = function_mask[63:32];
      4'd14: read_word = function_pending[31:0];
      4'd15: read_word = function_pending[63:32];
      default: read_word = '0;
    endcase
  end

  // Lookup stage
  logic lookup_valid;
  qm_request_t lookup_request;
  logic [6:0] lookup_limit;
  logic [6:0] lookup_count;
  logic [6:0] lookup_vector_count;
  logic lookup_present;
  logic [31:0] lookup_read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_request <= request;
    lookup_vector_count <= function_vector_count;
    lookup_read_word <= (request.op == QOP_REG_READ) ? read_word : '0;
    if (request_sq) begin
      lookup_limit <= function_sq_limit;
      lookup_count <= function_sq_count;
      lookup_present <= function_sq_valid[request.queue_id];
    end else if (request_cq) begin
      lookup_limit <= function_cq_limit;
      lookup_count <= function_cq_count;
      lookup_present <= function_cq_valid[request.queue_id];
    end else if (function_vector_limit > 7'(NSRM_VECTORS)) begin
      lookup_limit <= 7'(NSRM_VECTORS);
      lookup_count <= function_vector_count;
      lookup_present <= 1'b0;
    end else begin
      lookup_limit <= function_vector_limit;
      lookup_count <= function_vector_count;
      lookup_present <= 1'b0;
    end
  end

  // Checks in the order of the specification
  logic op_create;
  logic op_delete;
  logic op_allocate;
  logic op_free;
  logic op_register;
  logic [6:0] request_count;
  logic [7:0] allocated_total;
  logic vector_bad;
  logic [3:0] check_status;
  logic [6:0] new_count;

  assign op_create = (lookup_request.op == QOP_SQ_CREATE) || (lookup_request.op == QOP_CQ_CREATE);
  assign op_delete = (lookup_request.op == QOP_SQ_DELETE) || (lookup_request.op == QOP_CQ_DELETE);
  assign op_allocate = lookup_request.op == QOP_VEC_ALLOC;
  assign op_free = lookup_request.op == QOP_VEC_FREE;
  assign op_register = (lookup_request.op == QOP_REG_READ) || (lookup_request.op == QOP_REG_WRITE);
  assign request_count = {1'b0, lookup_request.count};
  assign allocated_total = {1'b0, lookup_count} + {1'b0, request_count};

  always_comb begin
    vector_bad = 1'b0;
    if (lookup_request.op == QOP_CQ_CREATE && lookup_request.interrupt_enable) begin
      vector_bad = {1'b0, lookup_request.vector} >= lookup_vector_count;
    end else if (op_allocate) begin
      vector_bad = request_count == 7'd0 || request_count > 7'(NSRM_VECTORS);
    end else if (op_free) begin
      vector_bad = request_count == 7'd0 || request_count > lookup_count;
    end
  end

  always_comb begin
    if (!(op_create || op_delete || op_allocate || op_free || op_register)) begin
      check_status = QST_BAD_OP;
    end else if (vector_bad) begin
      check_status = QST_BAD_VECTOR;
    end else if (op_create && lookup_present) begin
      check_status = QST_EXISTS;
    end else if (op_delete && !lookup_present) begin
      check_status = QST_ABSENT;
    end else if ((op_create && lookup_count >= lookup_limit) || (op_allocate && allocated_total > {1'b0, lookup_limit})) begin
      check_status = QST_FUNCTION_LIMIT;
    end else if ((op_create || op_allocate) && !lookup_request.pool_ok) begin
      check_status = QST_POOL_EMPTY;
    end else begin
      check_status = QST_OK;
    end
  end

  always_comb begin
    if (op_create) begin
      new_count = lookup_count + 7'd1;
    end else if (op_delete) begin
      new_count = lookup_count - 7'd1;
    end else if (op_allocate) begin
      new_count = allocated_total[6:0];
    end else begin
      new_count = lookup_count - request_count;
    end
  end

  // Apply stage
  logic apply_valid;
  logic apply_success;
  logic apply_register;
  logic apply_register_write;
  logic [3:0] apply_op;
  logic [3:0] apply_status;
  logic [3:0] apply_function;
  logic [5:0] apply_queue;
  logic [3:0] apply_register_select;
  logic [6:0] apply_write_value;
  logic [6:0] apply_old_count;
  logic [6:0] apply_new_count;
  logic [31:0] apply_read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    apply_success <= check_status == QST_OK && !op_register;
    apply_register <= op_register;
    apply_register_write <= lookup_request.op == QOP_REG_WRITE;
    apply_op <= lookup_request.op;
    apply_status <= check_status;
    apply_function <= lookup_request.local_function;
    apply_queue <= lookup_request.queue_id;
    apply_register_select <= lookup_request.register_select;
    apply_write_value <= lookup_request.write_data[6:0];
    apply_old_count <= lookup_count;
    apply_new_count <= new_count;
    apply_read_word <= lookup_read_word;
  end

  logic apply_change;
  logic apply_create;
  logic apply_sq;
  logic apply_cq;
  logic apply_vector;
  logic apply_limit_write;
  logic [QUEUES-1:0] sq_valid_set;
  logic [QUEUES-1:0] sq_valid_clear;
  logic [QUEUES-1:0] cq_valid_set;
  logic [QUEUES-1:0] cq_valid_clear;

  assign apply_create = (apply_op == QOP_SQ_CREATE) || (apply_op == QOP_CQ_CREATE);
  assign apply_sq = (apply_op == QOP_SQ_CREATE) || (apply_op == QOP_SQ_DELETE);
  assign apply_cq = (apply_op == QOP_CQ_CREATE) || (apply_op == QOP_CQ_DELETE);
  assign apply_vector = (apply_op == QOP_VEC_ALLOC) || (apply_op == QOP_VEC_FREE);
  assign apply_limit_write = apply_register_write && apply_register_select <= 4'd2;
  assign apply_change = apply_valid && (apply_success || apply_limit_write);

  // Queue valid bit selects, shared by all functions
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      sq_valid_set[q] = apply_success && apply_sq && apply_create && apply_queue == 6'(q);
      sq_valid_clear[q] = apply_success && apply_sq && !apply_create && apply_queue == 6'(q);
      cq_valid_set[q] = apply_success && apply_cq && apply_create && apply_queue == 6'(q);
      cq_valid_clear[q] = apply_success && apply_cq && !apply_create && apply_queue == 6'(q);
    end
  end

  for (genvar f = 0; f < SLICE_FUNCTIONS; f++) begin : g_function
    nsrm_function_queues u_queues (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(apply_change && apply_function == 4'(f)),
      .sq_limit_write(apply_limit_write && apply_register_select == 4'd0),
      .cq_limit_write(apply_limit_write && apply_register_select == 4'd1),
      .vector_limit_write(apply_limit_write && apply_register_select == 4'd2),
      .limit_value(apply_write_value),
      .sq_count_write(apply_success && apply_sq),
      .cq_count_write(apply_success && apply_cq),
      .vector_count_write(apply_success && apply_vector),
      .count_value(apply_new_count),
      .sq_valid_set(sq_valid_set),
      .sq_valid_clear(sq_valid_clear),
      .cq_valid_set(cq_valid_set),
      .cq_valid_clear(cq_valid_clear),
      .sq_limit(sq_limit[f]),
      .cq_limit(cq_limit[f]),
      .vector_limit(vector_limit[f]),
      .sq_count(sq_count[f]),
      .cq_count(cq_count[f]),
      .vector_count(vector_count[f]),
      .sq_valid(sq_valid[f]),
      .cq_valid(cq_valid[f])
    );
  end

  assign free_valid = apply_valid && apply_success && apply_op == QOP_VEC_FREE;
  assign free_function = apply_function;
  assign free_low = apply_new_count;
  assign free_high = apply_old_count;

  // Response
  qm_response_t response;

  always_comb begin
    response = '0;
    response.status = apply_status;
    response.read_data = apply_read_word;
    if (!apply_register && apply_status != QST_BAD_OP) begin
      response.value = {1'b0, apply_success ? apply_new_count : apply_old_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qm_done <= 1'b0;
    end else begin
      qm_done <= apply_valid;
    end
  end

  always_ff @(posedge clk) begin
    qm_rsp <= apply_valid ? response : '0;
  end

endmodule
