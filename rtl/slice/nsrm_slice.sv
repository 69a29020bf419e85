// One slice serves sixteen functions. Commands and table tokens pass a fixed
// five-cycle pipeline through the attach table and two extent banks, events
// pass a three-cycle pipeline that owns the CQ-to-vector map, and the queue
// manager answers one request at a time.
module nsrm_slice
  import nsrm_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,
  output logic init_done,

  // Command pipeline
  input  logic dsp_valid,
  input  logic [DSP_W-1:0] dsp_data,
  output logic res_valid,
  output logic [RES_W-1:0] res_data,

  // Queue manager
  input  logic qm_valid,
  input  logic [QM_W-1:0] qm_data,
  output logic qm_done,
  output logic [QM_RSP_W-1:0] qm_rsp,

  // Event pipeline
  input  logic ev_valid,
  input  logic [SEV_W-1:0] ev_data,
  output logic ev_rsp_valid,
  output logic [7:0] ev_rsp_data,

  // Interrupt messages
  output logic irq_valid,
  output logic [IRQ_W-1:0] irq_data,
  output logic irq_confirm,
  input  logic irq_credit,
  input  logic irq_cancel_valid,
  input  logic [IRQ_W-1:0] irq_cancel_data
);

  // Reset input register
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // The flow stitches the scan chains, so the RTL ties scan_out low and
  // leaves scan_in open.
  assign scan_out = '0;

  // Memory sweep
  logic sweep_active;
  logic [7:0] sweep_row;

  nsrm_init_sweep u_sweep (
    .clk(core_clk),
    .rst_n(reset_n),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row),
    .init_done(init_done)
  );

  // Translation
  logic [SLICE_FUNCTIONS-1:0][QUEUES-1:0] sq_valid;

  nsrm_translate u_translate (
    .clk(core_clk),
    .rst_n(reset_n),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row),
    .sq_valid(sq_valid),
    .dsp_valid(dsp_valid),
    .dsp_data(dsp_data),
    .res_valid(res_valid),
    .res_data(res_data)
  );

  // Queue manager
  logic [SLICE_FUNCTIONS-1:0][NSRM_VECTORS-1:0] mask_bits;
  logic [SLICE_FUNCTIONS-1:0][NSRM_VECTORS-1:0] pending_bits;
  logic [SLICE_FUNCTIONS-1:0][6:0] vector_count;
  logic free_valid;
  logic [3:0] free_function;
  logic [6:0] free_low;
  logic [6:0] free_high;

  nsrm_queue_manager u_queue_manager (
    .clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .qm_valid(qm_valid),
    .qm_data(qm_data),
    .qm_done(qm_done),
    .qm_rsp(qm_rsp),
    .mask_bits(mask_bits),
    .pending_bits(pending_bits),
    .sq_valid(sq_valid),
    .vector_count(vector_count),
    .free_valid(free_valid),
    .free_function(free_function),
    .free_low(free_low),
    .free_high(free_high)
  );

  // Events and the CQ map
  logic mask_set_valid;
  logic [3:0] mask_set_function;
  logic [VEC_W-1:0] mask_set_vector;
  logic mask_clear_valid;
  logic [3:0] mask_clear_function;
  logic [VEC_W-1:0] mask_clear_vector;
  logic completion_valid;
  logic [3:0] completion_function;
  logic [VEC_W-1:0] completion_vector;

  nsrm_event_pipeline u_events (
    .clk(core_clk),
    .rst_n(reset_n),
    .sweep_active(sweep_active),
    .sweep_row(sweep_row[6:0]),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .ev_rsp_valid(ev_rsp_valid),
    .ev_rsp_data(ev_rsp_data),
    .mask_set_valid(mask_set_valid),
    .mask_set_function(mask_set_function),
    .mask_set_vector(mask_set_vector),
    .mask_clear_valid(mask_clear_valid),
    .mask_clear_function(mask_clear_function),
    .mask_clear_vector(mask_clear_vector),
    .completion_valid(completion_valid),
    .completion_function(completion_function),
    .completion_vector(completion_vector)
  );

  // Interrupts
  nsrm_interrupts u_interrupts (
    .clk(core_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .mask_set_valid(mask_set_valid),
    .mask_set_function(mask_set_function),
    .mask_set_vector(mask_set_vector),
    .mask_clear_valid(mask_clear_valid),
    .mask_clear_function(mask_clear_function),
    .mask_clear_vector(mask_clear_vector),
    .completion_valid(completion_valid),
    .completion_function(completion_function),
    .completion_vector(completion_vector),
    .free_valid(free_valid),
    .free_function(free_function),
    .free_low(free_low),
    .free_high(free_high),
    .vector_count(vector_count),
    .irq_valid(irq_valid),
    .irq_data(irq_data),
    .irq_confirm(irq_confirm),
    .irq_credit(irq_credit),
    .irq_cancel_valid(irq_cancel_valid),
    .irq_cancel_data(irq_cancel_data),
    .mask_bits(mask_bits),
    .pending_bits(pending_bits)
  );

endmodule
