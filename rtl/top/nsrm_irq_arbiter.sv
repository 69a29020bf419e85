// Interrupt arbiter. Each slice has two message slots, matching its two
// credits, and the slices are served round robin into the vec output
// register. A mask-set event in the event input register withdraws every
// matching message in a slot, and is then tracked until its slice confirms
// it, so that a matching message still on its way is withdrawn on arrival.
// A withdrawn message goes back to its slice as a cancel, and every message
// that leaves a slot returns one credit. A slot taken into the output register
// is freed in the next cycle. The output stage registers whether it loaded and
// which slice it granted, and the slots and the round-robin mask read those
// two registers a cycle later, so that vec_ready steers only the output stage,
// which the floorplan keeps at the vec pins.
module nsrm_irq_arbiter
  import nsrm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Slices
  input  logic [SLICES-1:0] irq_valid,
  input  irq_message_t [SLICES-1:0] irq_data,
  input  logic [SLICES-1:0] irq_confirm,
  output logic [SLICES-1:0] irq_credit,
  output logic [SLICES-1:0] irq_cancel_valid,
  output irq_message_t [SLICES-1:0] irq_cancel_data,

  // Vector requests
  output logic vec_valid,
  input  logic vec_ready,
  output logic [VEC_OUT_W-1:0] vec_data,

  // Mask-set event in the event input register
  input  logic mask_set_valid,
  input  logic [2:0] mask_set_slice,
  input  logic [3:0] mask_set_function,
  input  logic [VEC_W-1:0] mask_set_vector,
  output logic [2:0] mask_retire_count
);

  localparam int TRACKED = 4;

  irq_message_t mask_message;

  assign mask_message.vector = mask_set_vector;
  assign mask_message.local_function = mask_set_function;

  // Tracking table
  logic [SLICES-1:0] confirm_seen;
  logic [TRACKED-1:0] track_valid;
  logic [TRACKED-1:0][2:0] track_slice;
  irq_message_t [TRACKED-1:0] track_message;
  logic [TRACKED-1:0][TRACKED-1:0] track_elder;
  logic [TRACKED-1:0] retire;
  logic [TRACKED-1:0] track_free;
  logic [TRACKED-1:0] track_alloc;

  // An entry retires on its slice's confirm only when no older entry of the
  // same slice is still tracked, because confirms come in event order.
  for (genvar i = 0; i < TRACKED; i++) begin : g_retire
    logic [TRACKED-1:0] elder_same_slice;

    always_comb begin
      for (int j = 0; j < TRACKED; j++) begin
        elder_same_slice[j] = track_elder[i][j] && track_valid[j] && track_slice[j] == track_slice[i];
      end
    end

    assign retire[i] = track_valid[i] && confirm_seen[track_slice[i]] && elder_same_slice == '0;
  end

  always_comb begin
    mask_retire_count = '0;
    for (int i = 0; i < TRACKED; i++) begin
      mask_retire_count = mask_retire_count + {2'b0, retire[i]};
    end
  end

  // The event router's reservation guarantees a free entry for every
  // mask-set event that reaches the input register.
  assign track_free = ~track_valid;
  assign track_alloc = {TRACKED{mask_set_valid}} & track_free & ~(track_free - TRACKED'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      confirm_seen <= '0;
      track_valid <= '0;
    end else begin
      confirm_seen <= irq_confirm;
      track_valid <= (track_valid & ~retire) | track_alloc;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TRACKED; i++) begin
      if (track_alloc[i]) begin
        track_slice[i] <= mask_set_slice;
        track_message[i] <= mask_message;
        track_elder[i] <= track_valid & ~retire;
      end else begin
        track_elder[i] <= track_elder[i] & ~track_alloc;
      end
    end
  end

  // Arrival checks
  logic [SLICES-1:0] arrival_match;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      arrival_match[s] = mask_set_valid && mask_set_slice == 3'(s) && irq_data[s] == mask_message;
      for (int i = 0; i < TRACKED; i++) begin
        if (track_valid[i] && track_slice[i] == 3'(s) && track_message[i] == irq_data[s]) begin
          arrival_match[s] = 1'b1;
        end
      end
    end
  end

  // Slots
  logic [SLICES-1:0] slice_request;
  irq_message_t [SLICES-1:0] slice_message;
  // Output stage state, a cycle behind the output register
  logic loaded_last;
  logic [SLICES-1:0] granted_last;

  for (genvar s = 0; s < SLICES; s++) begin : g_slot
    logic [1:0] slot_valid;
    logic [1:0] slot_withdrawn;
    irq_message_t [1:0] slot_message;
    logic slot_older;
    logic [1:0] mask_match;
    logic [1:0] eligible;
    logic [1:0] cancel_candidates;
    logic cancel_any;
    logic cancel_pick;
    logic take_pick;
    logic taken_last;
    logic taken_slot;
    logic [1:0] taking;
    logic arrival_pick;
    logic [1:0] slot_free;
    logic [1:0] slot_arrival;

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        mask_match[k] = mask_set_valid && mask_set_slice == 3'(s) && slot_message[k] == mask_message;
      end
    end

    // The slot taken in the previous cycle is freed now and takes no part.
    assign taken_last = loaded_last && granted_last[s];
    assign taking[0] = taken_last && !taken_slot;
    assign taking[1] = taken_last && taken_slot;

    // A withdrawn message is returned first, and the slice makes no request
    // while one waits. A cancel waits for a cycle that frees no taken slot, so
    // at most one credit goes back per cycle.
    assign eligible = slot_valid & ~slot_withdrawn & ~mask_match & ~taking;
    assign cancel_candidates = slot_valid & slot_withdrawn & ~taking;
    assign cancel_any = (|cancel_candidates) && !taken_last;
    assign cancel_pick = !cancel_candidates[0];
    assign slice_request[s] = !(|cancel_candidates) && (|eligible);
    assign take_pick = eligible[slot_older] ? slot_older : !slot_older;
    assign slice_message[s] = slot_message[take_pick];

    // Credits guarantee a free slot for every arrival.
    assign arrival_pick = slot_valid[0];

    always_comb begin
      for (int k = 0; k < 2; k++) begin
        slot_free[k] = taking[k] || (cancel_any && cancel_pick == 1'(k));
        slot_arrival[k] = irq_valid[s] && arrival_pick == 1'(k);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
        slot_withdrawn <= '0;
        slot_older <= 1'b0;
        irq_credit[s] <= 1'b0;
        irq_cancel_valid[s] <= 1'b0;
      end else begin
        for (int k = 0; k < 2; k++) begin
          slot_valid[k] <= slot_arrival[k] || (slot_valid[k] && !slot_free[k]);
          slot_withdrawn[k] <= slot_arrival[k] ? arrival_match[s] : (slot_withdrawn[k] || mask_match[k]);
        end
        if (irq_valid[s]) begin
          slot_older <= !arrival_pick;
        end
        irq_credit[s] <= taken_last || cancel_any;
        irq_cancel_valid[s] <= cancel_any;
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 2; k++) begin
        if (slot_arrival[k]) begin
          slot_message[k] <= irq_data[s];
        end
      end
      if (cancel_any) begin
        irq_cancel_data[s] <= slot_message[cancel_pick];
      end
      taken_slot <= take_pick;
    end
  end

  // Round robin. The mask after a load starts above the granted slice. It is
  // formed from the output stage's two registers of the previous cycle, so
  // that its own register does not wait for vec_ready.
  logic [SLICES-1:0] rotate_held;
  logic [SLICES-1:0] rotate_mask;
  logic [SLICES-1:0] masked_request;
  logic [SLICES-1:0] candidates;
  logic [SLICES-1:0] grant;
  logic any_request;

  assign rotate_mask = loaded_last ? ~(granted_last | (granted_last - SLICES'(1))) : rotate_held;
  assign masked_request = slice_request & rotate_mask;
  assign candidates = (masked_request != '0) ? masked_request : slice_request;
  assign grant = candidates & ~(candidates - SLICES'(1));
  assign any_request = slice_request != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_held <= '0;
    end else begin
      rotate_held <= rotate_mask;
    end
  end

  // Output stage. vec_ready arrives late from its pin, and steers only the
  // registers of this stage. Their next values are formed without it on kept
  // wires, so that synthesis leaves vec_ready only the final select.
  logic out_free;
  (* keep *) logic out_load;
  (* keep *) logic [2:0] grant_slice;
  (* keep *) irq_message_t grant_message;
  logic [2:0] out_slice;
  irq_message_t out_message;
  logic [7:0] sent_count;
  (* keep *) logic [7:0] sent_next;

  assign out_free = !vec_valid || vec_ready;
  assign out_load = out_free && any_request;
  assign sent_next = sent_count + 8'd1;

  always_comb begin
    grant_slice = '0;
    grant_message = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (grant[s]) begin
        grant_slice = grant_slice | 3'(s);
        grant_message = grant_message | slice_message[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
      loaded_last <= 1'b0;
      sent_count <= '0;
      out_slice <= '0;
      out_message <= '0;
    end else begin
      if (out_free) begin
        vec_valid <= any_request;
      end
      loaded_last <= out_load;
      if (out_load) begin
        out_slice <= grant_slice;
        out_message <= grant_message;
      end
      if (vec_valid && vec_ready) begin
        sent_count <= sent_next;
      end
    end
  end

  // The granted slice is read only where loaded_last is set
  always_ff @(posedge clk) begin
    granted_last <= grant;
  end

  assign vec_data = {sent_count, 2'b0, out_message.vector, 1'b0, out_slice, out_message.local_function};

endmodule
