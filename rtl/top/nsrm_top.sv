// Subsystem top: command skid buffer, dispatch to eight slices, in-order
// completion buffer with credits, queue and vector pools, event routing,
// interrupt arbiter and the register port.
module nsrm_top
  import nsrm_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // Command in
  input  logic cmd_in_valid,
  output logic cmd_in_ready,
  input  logic [CMD_IN_W-1:0] cmd_in_data,

  // Translated command out
  output logic cmd_out_valid,
  input  logic cmd_out_ready,
  output logic [CMD_OUT_W-1:0] cmd_out_data,

  // Queue and vector requests
  input  logic q_req_valid,
  output logic q_req_ready,
  input  logic [Q_REQ_W-1:0] q_req_data,
  output logic q_resp_valid,
  input  logic q_resp_ready,
  output logic [Q_RESP_W-1:0] q_resp_data,

  // Completion and mask events
  input  logic evt_valid,
  output logic evt_ready,
  input  logic [EVT_W-1:0] evt_data,

  // Vector requests
  output logic vec_valid,
  input  logic vec_ready,
  output logic [VEC_OUT_W-1:0] vec_data,

  // Register port
  input  logic reg_req,
  input  logic reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata
);

endmodule
