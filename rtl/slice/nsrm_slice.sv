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

endmodule
