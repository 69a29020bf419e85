// Checker of one slice's links to the top, bound to nsrm_slice by module type.
// Every rule sits in its own labelled property, after "Assertion Binding"
// Steps 3 to 8 and "Parameterized SVA for Reusable Verification IP" sections
// 1 and 2. Latencies count edges as the plan does: a word sampled at edge k
// that answers after edge k + L is seen by this checker at edge k + L + 1.
module nsrm_link_checker #(
  parameter int SLICE_LATENCY = 5,
  parameter int EVENT_RESPONSE_LATENCY = 3,
  parameter int SLICE_IRQ_CREDITS = 2,
  parameter int MASK_TRACK = 4,
  parameter int INIT_CYCLES = 256,
  parameter int INIT_LIMIT = 300,
  parameter int VECTORS = 32,
  parameter int DSP_W = 48,
  parameter int RES_W = 59,
  parameter int QM_W = 64,
  parameter int QM_RSP_W = 44,
  parameter int SEV_W = 21,
  parameter int IRQ_W = 10,
  parameter int LOCAL_FUNCTION_W = 4,
  parameter int SCAN_W = 4
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic [SCAN_W-1:0] scan_in,
  input logic init_done,
  input logic dsp_valid,
  input logic [DSP_W-1:0] dsp_data,
  input logic res_valid,
  input logic [RES_W-1:0] res_data,
  input logic qm_valid,
  input logic [QM_W-1:0] qm_data,
  input logic qm_done,
  input logic [QM_RSP_W-1:0] qm_rsp,
  input logic ev_valid,
  input logic [SEV_W-1:0] ev_data,
  input logic ev_rsp_valid,
  input logic [7:0] ev_rsp_data,
  input logic irq_valid,
  input logic [IRQ_W-1:0] irq_data,
  input logic irq_confirm,
  input logic irq_credit,
  input logic irq_cancel_valid,
  input logic [IRQ_W-1:0] irq_cancel_data
);

  timeunit 1ns;
  timeprecision 1ps;

  // Kind codes, all in the low bits of their words
  localparam logic [1:0] DSP_COMMAND = 2'd0;
  localparam logic [1:0] DSP_RESERVED = 2'd3;
  localparam logic [2:0] SEV_MASK_SET = 3'd1;
  localparam logic [2:0] SEV_MAP_WRITE = 3'd3;
  localparam logic [2:0] SEV_MAP_READ = 3'd4;
  localparam int RESULT_DEPTH = SLICE_LATENCY + 1;
  localparam int RESPONSE_DEPTH = EVENT_RESPONSE_LATENCY + 1;

  wire [1:0] dsp_kind = dsp_data[1:0];
  wire [2:0] ev_kind = ev_data[2:0];
  wire [3:0] qm_op = qm_data[3:0];
  wire result_token = res_data[0];
  wire map_read = ev_valid && ev_kind == SEV_MAP_READ;
  wire [IRQ_W-LOCAL_FUNCTION_W-1:0] irq_vector = irq_data[IRQ_W-1:LOCAL_FUNCTION_W];
  wire [IRQ_W-LOCAL_FUNCTION_W-1:0] cancel_vector = irq_cancel_data[IRQ_W-1:LOCAL_FUNCTION_W];

  // Link history
  logic [RESULT_DEPTH-1:0] dsp_history;
  logic [RESULT_DEPTH-1:0] token_history;
  logic [RESPONSE_DEPTH-1:0] map_read_history;
  logic qm_busy;
  int credits;
  int mask_sets_open;
  int messages_sent;
  int cancels_seen;
  int unsigned since_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_history <= '0;
      token_history <= '0;
      map_read_history <= '0;
      qm_busy <= 1'b0;
      credits <= SLICE_IRQ_CREDITS;
      mask_sets_open <= 0;
      messages_sent <= 0;
      cancels_seen <= 0;
      since_release <= 0;
    end else begin
      dsp_history <= {dsp_history[RESULT_DEPTH-2:0], dsp_valid};
      token_history <= {token_history[RESULT_DEPTH-2:0], dsp_valid && dsp_kind != DSP_COMMAND};
      map_read_history <= {map_read_history[RESPONSE_DEPTH-2:0], map_read};
      if (qm_valid) begin
        qm_busy <= 1'b1;
      end else if (qm_done) begin
        qm_busy <= 1'b0;
      end
      credits <= credits - int'(irq_valid) + int'(irq_credit);
      mask_sets_open <= mask_sets_open + int'(ev_valid && ev_kind == SEV_MASK_SET) - int'(irq_confirm);
      messages_sent <= messages_sent + int'(irq_valid);
      cancels_seen <= cancels_seen + int'(irq_cancel_valid);
      if (since_release < 32'hFFFF_0000) begin
        since_release <= since_release + 1;
      end
    end
  end

  // Scan: the top passes a chain's input to the slice only in shift. The
  // flow-mode constraints time these pins at the shift period on this rule.
  a_scan_in_quiet: assert property (@(posedge clk) !scan_en |-> scan_in == '0)
    else $error("LINK_SCAN_IN_QUIET: %m: scan_in is not low while scan_en is low");

  // Sweep
  a_init_quiet_inputs: assert property (@(posedge clk) disable iff (!rst_n) !init_done |-> !(dsp_valid || qm_valid || ev_valid))
    else $error("LINK_INIT_QUIET_INPUTS: %m: the top sent a word to the slice before init_done");

  a_init_quiet_outputs: assert property (@(posedge clk) disable iff (!rst_n) !init_done |-> !(res_valid || qm_done || ev_rsp_valid || irq_valid || irq_confirm))
    else $error("LINK_INIT_QUIET_OUTPUTS: %m: the slice answered before init_done");

  a_init_steady: assert property (@(posedge clk) disable iff (!rst_n) init_done |=> init_done)
    else $error("LINK_INIT_STEADY: %m: init_done fell without a reset");

  a_init_early: assert property (@(posedge clk) disable iff (!rst_n) init_done |-> since_release >= INIT_CYCLES)
    else $error("LINK_INIT_EARLY: %m: init_done rose %0d cycles after the release, before the sweep could finish", since_release);

  a_init_late: assert property (@(posedge clk) disable iff (!rst_n) since_release >= INIT_LIMIT |-> init_done)
    else $error("LINK_INIT_LATE: %m: init_done still low %0d cycles after the release", since_release);

  // Command pipeline
  a_dsp_kind: assert property (@(posedge clk) disable iff (!rst_n) dsp_valid |-> dsp_kind != DSP_RESERVED)
    else $error("LINK_DSP_KIND: %m: dispatch word of the reserved kind");

  a_result_latency: assert property (@(posedge clk) disable iff (!rst_n) dsp_history[RESULT_DEPTH-1] |-> res_valid)
    else $error("LINK_RESULT_LATENCY: %m: no result %0d cycles after a dispatch", SLICE_LATENCY);

  a_result_solicited: assert property (@(posedge clk) disable iff (!rst_n) res_valid |-> dsp_history[RESULT_DEPTH-1])
    else $error("LINK_RESULT_SOLICITED: %m: result with no dispatch %0d cycles before", SLICE_LATENCY);

  a_result_kind: assert property (@(posedge clk) disable iff (!rst_n) res_valid |-> result_token == token_history[RESULT_DEPTH-1])
    else $error("LINK_RESULT_KIND: %m: result token flag does not match the dispatch word");

  // Queue manager
  a_qm_single: assert property (@(posedge clk) disable iff (!rst_n) qm_valid |-> !qm_busy)
    else $error("LINK_QM_ONE_AT_A_TIME: %m: queue request sent while another waits for qm_done");

  a_qm_operation: assert property (@(posedge clk) disable iff (!rst_n) qm_valid |-> (qm_op <= 4'd5 || qm_op == 4'd8 || qm_op == 4'd9))
    else $error("LINK_QM_OPERATION: %m: queue request with operation %0d", qm_op);

  a_qm_done_solicited: assert property (@(posedge clk) disable iff (!rst_n) qm_done |-> qm_busy)
    else $error("LINK_QM_DONE_SOLICITED: %m: qm_done with no request outstanding");

  // Event pipeline
  a_event_kind: assert property (@(posedge clk) disable iff (!rst_n) ev_valid |-> ev_kind <= SEV_MAP_READ)
    else $error("LINK_EVENT_KIND: %m: event of kind %0d", ev_kind);

  a_map_write_gap: assert property (@(posedge clk) disable iff (!rst_n) ev_valid && ev_kind == SEV_MAP_WRITE |=> !ev_valid)
    else $error("LINK_MAP_WRITE_GAP: %m: event in the cycle after a map write");

  a_event_response_latency: assert property (@(posedge clk) disable iff (!rst_n) map_read_history[RESPONSE_DEPTH-1] |-> ev_rsp_valid)
    else $error("LINK_EVENT_RESPONSE_LATENCY: %m: no map byte %0d cycles after a map read", EVENT_RESPONSE_LATENCY);

  a_event_response_solicited: assert property (@(posedge clk) disable iff (!rst_n) ev_rsp_valid |-> map_read_history[RESPONSE_DEPTH-1])
    else $error("LINK_EVENT_RESPONSE_SOLICITED: %m: map byte with no map read %0d cycles before", EVENT_RESPONSE_LATENCY);

  // Interrupt messages and credits
  a_credit_underflow: assert property (@(posedge clk) disable iff (!rst_n) irq_valid |-> credits > 0)
    else $error("LINK_CREDIT_UNDERFLOW: %m: message sent with no credit left");

  a_credit_overflow: assert property (@(posedge clk) disable iff (!rst_n) credits - int'(irq_valid) + int'(irq_credit) <= SLICE_IRQ_CREDITS)
    else $error("LINK_CREDIT_OVERFLOW: %m: credit returned above the %0d that the slice owns", SLICE_IRQ_CREDITS);

  a_irq_vector: assert property (@(posedge clk) disable iff (!rst_n) irq_valid |-> int'(irq_vector) < VECTORS)
    else $error("LINK_IRQ_VECTOR: %m: message for vector %0d", irq_vector);

  a_cancel_vector: assert property (@(posedge clk) disable iff (!rst_n) irq_cancel_valid |-> int'(cancel_vector) < VECTORS)
    else $error("LINK_CANCEL_VECTOR: %m: cancel for vector %0d", cancel_vector);

  a_cancel_count: assert property (@(posedge clk) disable iff (!rst_n) irq_cancel_valid |-> cancels_seen < messages_sent)
    else $error("LINK_CANCEL_COUNT: %m: more cancels than messages sent");

  a_confirm_count: assert property (@(posedge clk) disable iff (!rst_n) irq_confirm |-> mask_sets_open > 0)
    else $error("LINK_CONFIRM_COUNT: %m: irq_confirm with no mask-set event open");

  a_mask_track: assert property (@(posedge clk) disable iff (!rst_n) mask_sets_open <= MASK_TRACK)
    else $error("LINK_MASK_TRACK: %m: %0d mask-set events open, above the %0d that the top tracks", mask_sets_open, MASK_TRACK);

endmodule
