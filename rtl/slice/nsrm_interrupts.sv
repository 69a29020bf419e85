// MSI-X mask and pending bits of the slice's 16 functions and the scanner that
// turns them into messages. One cycle picks a function with a pending and
// unmasked vector, the next picks the vector from the current bits, clears its
// pending bit and holds the message until a credit is free. A held message
// whose mask bit has been set is put back as pending and not sent.
module nsrm_interrupts
  import nsrm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic mask_set_valid,
  input  logic [3:0] mask_set_function,
  input  logic [VEC_W-1:0] mask_set_vector,
  input  logic mask_clear_valid,
  input  logic [3:0] mask_clear_function,
  input  logic [VEC_W-1:0] mask_clear_vector,
  input  logic completion_valid,
  input  logic [3:0] completion_function,
  input  logic [VEC_W-1:0] completion_vector,
  input  logic free_valid,
  input  logic [3:0] free_function,
  input  logic [6:0] free_low,
  input  logic [6:0] free_high,
  input  logic [SLICE_FUNCTIONS-1:0][6:0] vector_count,

  output logic irq_valid,
  output logic [IRQ_W-1:0] irq_data,
  output logic irq_confirm,
  input  logic irq_credit,
  input  logic irq_cancel_valid,
  input  logic [IRQ_W-1:0] irq_cancel_data,

  output logic [SLICE_FUNCTIONS-1:0][NSRM_VECTORS-1:0] mask_bits,
  output logic [SLICE_FUNCTIONS-1:0][NSRM_VECTORS-1:0] pending_bits
);

  localparam int VECTOR_INDEX_W = $clog2(NSRM_VECTORS);

  function automatic logic [NSRM_VECTORS-1:0] vector_select(input logic [VEC_W-1:0] vector);
    vector_select = '0;
    for (int v = 0; v < NSRM_VECTORS; v++) begin
      vector_select[v] = vector == VEC_W'(v);
    end
  endfunction

  // Input registers
  logic credit_return;
  logic cancel_valid;
  irq_message_t cancel_message;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      cancel_valid <= 1'b0;
    end else begin
      credit_return <= irq_credit;
      cancel_valid <= irq_cancel_valid;
    end
  end

  always_ff @(posedge clk) begin
    cancel_message <= irq_cancel_data;
  end

  // Held message
  logic held_valid;
  logic [3:0] held_function;
  logic [VECTOR_INDEX_W-1:0] held_vector;
  logic [1:0] credits;
  logic [NSRM_VECTORS-1:0] held_function_mask;
  logic held_masked;
  logic send;
  logic put_back;
  logic held_free;

  assign held_function_mask = mask_bits[held_function];
  assign held_masked = held_function_mask[held_vector];
  assign send = held_valid && credits != 2'd0 && !held_masked;
  assign put_back = held_valid && held_masked;
  assign held_free = !held_valid || send || put_back;

  // Pending sets, each only below the function's allocated count at that time
  logic completion_set;
  logic cancel_set;
  logic put_back_set;

  assign completion_set = completion_valid && {1'b0, completion_vector} < vector_count[completion_function];
  assign cancel_set = cancel_valid && {1'b0, cancel_message.vector} < vector_count[cancel_message.local_function];
  assign put_back_set = put_back && 7'(held_vector) < vector_count[held_function];

  // Free range
  logic [NSRM_VECTORS-1:0] free_select;

  always_comb begin
    for (int v = 0; v < NSRM_VECTORS; v++) begin
      free_select[v] = (7'(v) >= free_low) && (7'(v) < free_high);
    end
  end

  // Function pick
  logic [SLICE_FUNCTIONS-1:0][NSRM_VECTORS-1:0] candidate;
  logic [SLICE_FUNCTIONS-1:0] function_ready;
  logic [SLICE_FUNCTIONS-1:0] function_priority;
  logic [SLICE_FUNCTIONS-1:0] function_grant;
  logic [SLICE_FUNCTIONS-1:0] function_next_mask;
  logic [SLICE_FUNCTIONS-1:0] scan_function;
  logic [SLICE_FUNCTIONS-1:0] scan_next_mask;

  always_comb begin
    for (int f = 0; f < SLICE_FUNCTIONS; f++) begin
      candidate[f] = pending_bits[f] & ~mask_bits[f];
      function_ready[f] = |candidate[f];
    end
  end

  nsrm_round_robin #(
    .WIDTH(SLICE_FUNCTIONS)
  ) u_function_pick (
    .request(function_ready),
    .priority_mask(function_priority),
    .grant(function_grant),
    .next_mask(function_next_mask)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_function <= '0;
    end else begin
      scan_function <= function_grant;
    end
  end

  always_ff @(posedge clk) begin
    scan_next_mask <= function_next_mask;
  end

  // Vector pick, from the bits as they are now
  logic [NSRM_VECTORS-1:0] scan_candidates;
  logic [NSRM_VECTORS-1:0] vector_priority;
  logic [NSRM_VECTORS-1:0] vector_grant;
  logic [NSRM_VECTORS-1:0] vector_next_mask;
  logic pick;
  logic [3:0] pick_function;
  logic [VECTOR_INDEX_W-1:0] pick_vector;

  always_comb begin
    scan_candidates = '0;
    for (int f = 0; f < SLICE_FUNCTIONS; f++) begin
      scan_candidates = scan_candidates | ({NSRM_VECTORS{scan_function[f]}} & candidate[f]);
    end
  end

  nsrm_round_robin #(
    .WIDTH(NSRM_VECTORS)
  ) u_vector_pick (
    .request(scan_candidates),
    .priority_mask(vector_priority),
    .grant(vector_grant),
    .next_mask(vector_next_mask)
  );

  assign pick = held_free && (|scan_candidates);

  always_comb begin
    pick_function = '0;
    for (int f = 0; f < SLICE_FUNCTIONS; f++) begin
      pick_function = pick_function | ({4{scan_function[f]}} & 4'(f));
    end
    pick_vector = '0;
    for (int v = 0; v < NSRM_VECTORS; v++) begin
      pick_vector = pick_vector | ({VECTOR_INDEX_W{vector_grant[v]}} & VECTOR_INDEX_W'(v));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      function_priority <= '1;
      vector_priority <= '1;
      held_valid <= 1'b0;
      credits <= 2'(SLICE_IRQ_CREDITS);
    end else begin
      if (pick) begin
        function_priority <= scan_next_mask;
        vector_priority <= vector_next_mask;
      end
      held_valid <= pick || (held_valid && !held_free);
      credits <= credits - {1'b0, send} + {1'b0, credit_return};
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      held_function <= pick_function;
      held_vector <= pick_vector;
    end
  end

  // Message and confirm outputs. A confirm leaves two cycles after its mask
  // event, one after the mask bit is set, so it always follows any message
  // that was chosen while the mask was clear.
  logic confirm_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_valid <= 1'b0;
      confirm_delay <= 1'b0;
      irq_confirm <= 1'b0;
    end else begin
      irq_valid <= send;
      confirm_delay <= mask_set_valid;
      irq_confirm <= confirm_delay;
    end
  end

  always_ff @(posedge clk) begin
    irq_data <= send ? {VEC_W'(held_vector), held_function} : '0;
  end

  // Per-function bits
  logic [NSRM_VECTORS-1:0] mask_set_select;
  logic [NSRM_VECTORS-1:0] mask_clear_select;
  logic [NSRM_VECTORS-1:0] completion_select;
  logic [NSRM_VECTORS-1:0] cancel_select;
  logic [NSRM_VECTORS-1:0] put_back_select;

  assign mask_set_select = vector_select(mask_set_vector);
  assign mask_clear_select = vector_select(mask_clear_vector);
  assign completion_select = vector_select(completion_vector);
  assign cancel_select = vector_select(cancel_message.vector);
  assign put_back_select = vector_select(VEC_W'(held_vector));

  for (genvar f = 0; f < SLICE_FUNCTIONS; f++) begin : g_function
    nsrm_vector_bits u_bits (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .mask_set(mask_set_valid && mask_set_function == 4'(f)),
      .mask_set_select(mask_set_select),
      .mask_clear(mask_clear_valid && mask_clear_function == 4'(f)),
      .mask_clear_select(mask_clear_select),
      .completion_here(completion_set && completion_function == 4'(f)),
      .completion_select(completion_select),
      .cancel_here(cancel_set && cancel_message.local_function == 4'(f)),
      .cancel_select(cancel_select),
      .put_back_here(put_back_set && held_function == 4'(f)),
      .put_back_select(put_back_select),
      .pick_here(pick && scan_function[f]),
      .pick_select(vector_grant),
      .free_here(free_valid && free_function == 4'(f)),
      .free_select(free_select),
      .mask(mask_bits[f]),
      .pending(pending_bits[f])
    );
  end

endmodule
