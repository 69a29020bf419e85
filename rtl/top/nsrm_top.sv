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
  // Chains 0 to 4 are the top's own, stitched by the flow after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // Resets
  logic core_reset_n;
  logic reg_reset_n;
  logic top_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  nsrm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  nsrm_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(reg_reset_n)
  );

  // rst_n seen from reg_clk, so that the register port holds back an answer
  // that was on its way when the core side was reset. Its timed copy falls
  // at the third reg_clk edge after the assertion at the latest.
  logic core_alive;

  nsrm_reset_sync u_core_alive_sync (
    .clk(reg_clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_alive)
  );

  // One registered copy drives the top's own registers and one the reset pin
  // of each slice position, which registers it again, so an assertion reaches
  // every register by the fifth edge after the pin falls, or the sixth if the
  // synchronizer's first timed flop settles late. The eight copies are equal,
  // and the synthesis script must mark them keep, or Yosys merges them into
  // one.
  always_ff @(posedge core_clk) begin
    top_rst_n <= core_reset_n;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_reset
    logic reset_copy;

    always_ff @(posedge core_clk) begin
      reset_copy <= core_reset_n;
    end

    assign slice_rst_n[s] = reset_copy;
  end

  // Initialization
  logic [SLICES-1:0] init_done;
  logic init_all;

  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      init_all <= 1'b0;
    end else begin
      init_all <= &init_done;
    end
  end

  // Slice links
  logic [SLICES-1:0] dsp_valid;
  logic [SLICES-1:0][DSP_W-1:0] dsp_data;
  logic [SLICES-1:0] res_valid;
  logic [SLICES-1:0][RES_W-1:0] res_data;
  logic [SLICES-1:0] qm_valid;
  qm_request_t qm_data;
  logic [SLICES-1:0] qm_done;
  qm_response_t [SLICES-1:0] qm_rsp;
  logic [SLICES-1:0] ev_valid;
  logic [SLICES-1:0][SEV_W-1:0] ev_data;
  logic [SLICES-1:0] ev_rsp_valid;
  logic [SLICES-1:0][7:0] ev_rsp_data;
  logic [SLICES-1:0] irq_valid;
  irq_message_t [SLICES-1:0] irq_data;
  logic [SLICES-1:0] irq_confirm;
  logic [SLICES-1:0] irq_credit;
  logic [SLICES-1:0] irq_cancel_valid;
  irq_message_t [SLICES-1:0] irq_cancel_data;

  // Command path
  logic cmd_in_ready_q;
  logic cmd_out_valid_q;
  logic command_valid;
  logic command_behind;
  logic [CMD_IN_W-1:0] command;
  logic command_take;
  logic token_valid;
  logic [2:0] token_slice;
  logic [DSP_W-1:0] token_word;
  logic token_take;
  logic token_done;
  logic [31:0] token_read_data;
  logic credit_ok;
  logic alloc_valid;
  logic alloc_token;
  logic alloc_split;
  logic alloc_write;
  logic [15:0] alloc_tag;
  logic [7:0] alloc_function;
  logic [15:0] alloc_sq_id;
  logic [7:0] alloc_opcode;
  logic [15:0] alloc_nlb;
  logic [15:0] alloc_slba_low;
  logic count_command_error;
  logic count_corrected;
  logic count_uncorrectable;

  nsrm_skid_buffer #(
    .WIDTH(CMD_IN_W)
  ) u_command_skid (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .accept_enable(init_all),
    .in_valid(cmd_in_valid),
    .in_ready(cmd_in_ready_q),
    .in_data(cmd_in_data),
    .out_valid(command_valid),
    .out_take(command_take),
    .out_data(command),
    .skid_valid(command_behind)
  );

  nsrm_dispatch u_dispatch (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .command_valid(command_valid),
    .command_behind(command_behind),
    .command(command),
    .command_take(command_take),
    .token_valid(token_valid),
    .token_slice(token_slice),
    .token_word(token_word),
    .token_take(token_take),
    .credit_ok(credit_ok),
    .alloc_valid(alloc_valid),
    .alloc_token(alloc_token),
    .alloc_split(alloc_split),
    .alloc_write(alloc_write),
    .alloc_tag(alloc_tag),
    .alloc_function(alloc_function),
    .alloc_sq_id(alloc_sq_id),
    .alloc_opcode(alloc_opcode),
    .alloc_nlb(alloc_nlb),
    .alloc_slba_low(alloc_slba_low),
    .dsp_valid(dsp_valid),
    .dsp_data(dsp_data)
  );

  nsrm_completion_buffer u_completion_buffer (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .alloc_valid(alloc_valid),
    .alloc_token(alloc_token),
    .alloc_split(alloc_split),
    .alloc_write(alloc_write),
    .alloc_tag(alloc_tag),
    .alloc_function(alloc_function),
    .alloc_sq_id(alloc_sq_id),
    .alloc_opcode(alloc_opcode),
    .alloc_nlb(alloc_nlb),
    .alloc_slba_low(alloc_slba_low),
    .credit_ok(credit_ok),
    .res_valid(res_valid),
    .res_data(res_data),
    .cmd_out_valid(cmd_out_valid_q),
    .cmd_out_ready(cmd_out_ready),
    .cmd_out_data(cmd_out_data),
    .token_done(token_done),
    .token_read_data(token_read_data),
    .count_command_error(count_command_error),
    .count_corrected(count_corrected),
    .count_uncorrectable(count_uncorrectable)
  );

  // Queue and vector requests
  logic q_req_ready_q;
  logic q_resp_valid_q;
  logic seq_request;
  logic seq_map;
  logic seq_write;
  logic [2:0] seq_slice;
  logic [3:0] seq_function;
  logic [5:0] seq_index;
  logic [31:0] seq_wdata;
  logic seq_done;
  logic [31:0] seq_read_data;
  logic [13:0] sq_pool_size;
  logic [13:0] cq_pool_size;
  logic [13:0] vec_pool_size;
  logic [13:0] sq_pool_count;
  logic [13:0] cq_pool_count;
  logic [13:0] vec_pool_count;
  logic map_valid;
  logic [2:0] map_slice;
  slice_event_t map_event;
  logic map_inserted;
  logic count_refused_queue;

  nsrm_queue_sequencer u_queue_sequencer (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .init_all(init_all),
    .q_req_valid(q_req_valid),
    .q_req_ready(q_req_ready_q),
    .q_req_data(q_req_data),
    .q_resp_valid(q_resp_valid_q),
    .q_resp_ready(q_resp_ready),
    .q_resp_data(q_resp_data),
    .reg_request(seq_request),
    .reg_map(seq_map),
    .reg_write(seq_write),
    .reg_slice(seq_slice),
    .reg_function(seq_function),
    .reg_index(seq_index),
    .reg_wdata(seq_wdata),
    .reg_done(seq_done),
    .reg_read_data(seq_read_data),
    .sq_pool_size(sq_pool_size),
    .cq_pool_size(cq_pool_size),
    .vec_pool_size(vec_pool_size),
    .sq_pool_count(sq_pool_count),
    .cq_pool_count(cq_pool_count),
    .vec_pool_count(vec_pool_count),
    .qm_valid(qm_valid),
    .qm_data(qm_data),
    .qm_done(qm_done),
    .qm_rsp(qm_rsp),
    .map_valid(map_valid),
    .map_slice(map_slice),
    .map_event(map_event),
    .map_inserted(map_inserted),
    .ev_rsp_valid(ev_rsp_valid),
    .ev_rsp_data(ev_rsp_data),
    .count_refused(count_refused_queue)
  );

  // Events and interrupts
  logic evt_ready_q;
  logic vec_valid_q;
  logic mask_set_valid;
  logic [2:0] mask_set_slice;
  logic [3:0] mask_set_function;
  logic [VEC_W-1:0] mask_set_vector;
  logic [2:0] mask_retire_count;
  logic count_malformed;

  nsrm_event_router u_event_router (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .init_all(init_all),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready_q),
    .evt_data(evt_data),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .map_valid(map_valid),
    .map_slice(map_slice),
    .map_event(map_event),
    .map_inserted(map_inserted),
    .mask_set_valid(mask_set_valid),
    .mask_set_slice(mask_set_slice),
    .mask_set_function(mask_set_function),
    .mask_set_vector(mask_set_vector),
    .mask_retire_count(mask_retire_count),
    .count_malformed(count_malformed)
  );

  nsrm_irq_arbiter u_irq_arbiter (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .irq_valid(irq_valid),
    .irq_data(irq_data),
    .irq_confirm(irq_confirm),
    .irq_credit(irq_credit),
    .irq_cancel_valid(irq_cancel_valid),
    .irq_cancel_data(irq_cancel_data),
    .vec_valid(vec_valid_q),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .mask_set_valid(mask_set_valid),
    .mask_set_slice(mask_set_slice),
    .mask_set_function(mask_set_function),
    .mask_set_vector(mask_set_vector),
    .mask_retire_count(mask_retire_count)
  );

  // Register port
  logic reg_ack_q;
  logic request_level;
  logic request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic core_busy;
  logic core_done;
  logic [31:0] core_rdata;

  nsrm_reg_bridge u_reg_bridge (
    .clk(reg_clk),
    .rst_n(reg_reset_n),
    .scan_en(scan_en),
    .core_alive(core_alive),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack_q),
    .reg_rdata(reg_rdata),
    .request_level(request_level),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .core_busy(core_busy),
    .core_done(core_done),
    .core_rdata(core_rdata)
  );

  nsrm_reg_core u_reg_core (
    .clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .init_all(init_all),
    .request_level(request_level),
    .request_write(request_write),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .core_busy(core_busy),
    .core_done(core_done),
    .core_rdata(core_rdata),
    .token_valid(token_valid),
    .token_slice(token_slice),
    .token_word(token_word),
    .token_take(token_take),
    .token_done(token_done),
    .token_read_data(token_read_data),
    .seq_request(seq_request),
    .seq_map(seq_map),
    .seq_write(seq_write),
    .seq_slice(seq_slice),
    .seq_function(seq_function),
    .seq_index(seq_index),
    .seq_wdata(seq_wdata),
    .seq_done(seq_done),
    .seq_read_data(seq_read_data),
    .sq_pool_size(sq_pool_size),
    .cq_pool_size(cq_pool_size),
    .vec_pool_size(vec_pool_size),
    .sq_pool_count(sq_pool_count),
    .cq_pool_count(cq_pool_count),
    .vec_pool_count(vec_pool_count),
    .count_command_error(count_command_error),
    .count_corrected(count_corrected),
    .count_uncorrectable(count_uncorrectable),
    .count_malformed(count_malformed),
    .count_refused_queue(count_refused_queue)
  );

  // Port handshakes
  // The timed synchronizer output closes every ready and valid on an edge of
  // the port's own clock, one edge before the registers behind the port are
  // reset, so the ports change only on clock edges and take no transfer that
  // the reset would then cut off.
  assign cmd_in_ready = cmd_in_ready_q && core_reset_n;
  assign cmd_out_valid = cmd_out_valid_q && core_reset_n;
  assign q_req_ready = q_req_ready_q && core_reset_n;
  assign q_resp_valid = q_resp_valid_q && core_reset_n;
  assign evt_ready = evt_ready_q && core_reset_n;
  assign vec_valid = vec_valid_q && core_reset_n;
  assign reg_ack = reg_ack_q && reg_reset_n;

  // Scan
  // The top's own chains are stitched by the flow, so their ports are only
  // tied off here.
  assign scan_out[TOP_CHAINS-1:0] = '0;
  // The slices' chains begin and end up to a die's width from the west-edge
  // scan ports. Their scan_in and scan_out pass only while scan_en is high and
  // are held low in functional use, so no functional path crosses the die
  // through a chain.
  logic [SLICES*SLICE_CHAINS-1:0] slice_scan_in;
  logic [SLICES*SLICE_CHAINS-1:0] slice_scan_out;
  assign slice_scan_in = scan_in[SCAN_CHAINS-1:TOP_CHAINS] & {SLICES*SLICE_CHAINS{scan_en}};
  assign scan_out[SCAN_CHAINS-1:TOP_CHAINS] = slice_scan_out & {SLICES*SLICE_CHAINS{scan_en}};

  // Slices
  nsrm_slice u_slice0 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .init_done(init_done[0]),
    .dsp_valid(dsp_valid[0]),
    .dsp_data(dsp_data[0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .qm_valid(qm_valid[0]),
    .qm_data(qm_data),
    .qm_done(qm_done[0]),
    .qm_rsp(qm_rsp[0]),
    .ev_valid(ev_valid[0]),
    .ev_data(ev_data[0]),
    .ev_rsp_valid(ev_rsp_valid[0]),
    .ev_rsp_data(ev_rsp_data[0]),
    .irq_valid(irq_valid[0]),
    .irq_data(irq_data[0]),
    .irq_confirm(irq_confirm[0]),
    .irq_credit(irq_credit[0]),
    .irq_cancel_valid(irq_cancel_valid[0]),
    .irq_cancel_data(irq_cancel_data[0])
  );

  nsrm_slice u_slice1 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .init_done(init_done[1]),
    .dsp_valid(dsp_valid[1]),
    .dsp_data(dsp_data[1]),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .qm_valid(qm_valid[1]),
    .qm_data(qm_data),
    .qm_done(qm_done[1]),
    .qm_rsp(qm_rsp[1]),
    .ev_valid(ev_valid[1]),
    .ev_data(ev_data[1]),
    .ev_rsp_valid(ev_rsp_valid[1]),
    .ev_rsp_data(ev_rsp_data[1]),
    .irq_valid(irq_valid[1]),
    .irq_data(irq_data[1]),
    .irq_confirm(irq_confirm[1]),
    .irq_credit(irq_credit[1]),
    .irq_cancel_valid(irq_cancel_valid[1]),
    .irq_cancel_data(irq_cancel_data[1])
  );

  nsrm_slice u_slice2 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .init_done(init_done[2]),
    .dsp_valid(dsp_valid[2]),
    .dsp_data(dsp_data[2]),
    .res_valid(res_valid[2]),
    .res_data(res_data[2]),
    .qm_valid(qm_valid[2]),
    .qm_data(qm_data),
    .qm_done(qm_done[2]),
    .qm_rsp(qm_rsp[2]),
    .ev_valid(ev_valid[2]),
    .ev_data(ev_data[2]),
    .ev_rsp_valid(ev_rsp_valid[2]),
    .ev_rsp_data(ev_rsp_data[2]),
    .irq_valid(irq_valid[2]),
    .irq_data(irq_data[2]),
    .irq_confirm(irq_confirm[2]),
    .irq_credit(irq_credit[2]),
    .irq_cancel_valid(irq_cancel_valid[2]),
    .irq_cancel_data(irq_cancel_data[2])
  );

  nsrm_slice u_slice3 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .init_done(init_done[3]),
    .dsp_valid(dsp_valid[3]),
    .dsp_data(dsp_data[3]),
    .res_valid(res_valid[3]),
    .res_data(res_data[3]),
    .qm_valid(qm_valid[3]),
    .qm_data(qm_data),
    .qm_done(qm_done[3]),
    .qm_rsp(qm_rsp[3]),
    .ev_valid(ev_valid[3]),
    .ev_data(ev_data[3]),
    .ev_rsp_valid(ev_rsp_valid[3]),
    .ev_rsp_data(ev_rsp_data[3]),
    .irq_valid(irq_valid[3]),
    .irq_data(irq_data[3]),
    .irq_confirm(irq_confirm[3]),
    .irq_credit(irq_credit[3]),
    .irq_cancel_valid(irq_cancel_valid[3]),
    .irq_cancel_data(irq_cancel_data[3])
  );

  nsrm_slice u_slice4 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[4 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[4 * SLICE_CHAINS +: SLICE_CHAINS]),
    .init_done(init_done[4]),
    .dsp_valid(dsp_valid[4]),
    .dsp_data(dsp_data[4]),
    .res_valid(res_valid[4]),
    .res_data(res_data[4]),
    .qm_valid(qm_valid[4]),
    .qm_data(qm_data),
    .qm_done(qm_done[4]),
    .qm_rsp(qm_rsp[4]),
    .ev_valid(ev_valid[4]),
    .ev_data(ev_data[4]),
    .ev_rsp_valid(ev_rsp_valid[4]),
    .ev_rsp_data(ev_rsp_data[4]),
    .irq_valid(irq_valid[4]),
    .irq_data(irq_data[4]),
    .irq_confirm(irq_confirm[4]),
    .irq_credit(irq_credit[4]),
    .irq_cancel_valid(irq_cancel_valid[4]),
    .irq_cancel_data(irq_cancel_data[4])
  );

  nsrm_slice u_slice5 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[5 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[5 * SLICE_CHAINS +: SLICE_CHAINS]),
    .init_done(init_done[5]),
    .dsp_valid(dsp_valid[5]),
    .dsp_data(dsp_data[5]),
    .res_valid(res_valid[5]),
    .res_data(res_data[5]),
    .qm_valid(qm_valid[5]),
    .qm_data(qm_data),
    .qm_done(qm_done[5]),
    .qm_rsp(qm_rsp[5]),
    .ev_valid(ev_valid[5]),
    .ev_data(ev_data[5]),
    .ev_rsp_valid(ev_rsp_valid[5]),
    .ev_rsp_data(ev_rsp_data[5]),
    .irq_valid(irq_valid[5]),
    .irq_data(irq_data[5]),
    .irq_confirm(irq_confirm[5]),
    .irq_credit(irq_credit[5]),
    .irq_cancel_valid(irq_cancel_valid[5]),
    .irq_cancel_data(irq_cancel_data[5])
  );

  nsrm_slice u_slice6 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[6 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[6 * SLICE_CHAINS +: SLICE_CHAINS]),
    .init_done(init_done[6]),
    .dsp_valid(dsp_valid[6]),
    .dsp_data(dsp_data[6]),
    .res_valid(res_valid[6]),
    .res_data(res_data[6]),
    .qm_valid(qm_valid[6]),
    .qm_data(qm_data),
    .qm_done(qm_done[6]),
    .qm_rsp(qm_rsp[6]),
    .ev_valid(ev_valid[6]),
    .ev_data(ev_data[6]),
    .ev_rsp_valid(ev_rsp_valid[6]),
    .ev_rsp_data(ev_rsp_data[6]),
    .irq_valid(irq_valid[6]),
    .irq_data(irq_data[6]),
    .irq_confirm(irq_confirm[6]),
    .irq_credit(irq_credit[6]),
    .irq_cancel_valid(irq_cancel_valid[6]),
    .irq_cancel_data(irq_cancel_data[6])
  );

  nsrm_slice u_slice7 (
    .core_clk(core_clk),
    .rst_n(slice_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(slice_scan_in[7 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[7 * SLICE_CHAINS +: SLICE_CHAINS]),
    .init_done(init_done[7]),
    .dsp_valid(dsp_valid[7]),
    .dsp_data(dsp_data[7]),
    .res_valid(res_valid[7]),
    .res_data(res_data[7]),
    .qm_valid(qm_valid[7]),
    .qm_data(qm_data),
    .qm_done(qm_done[7]),
    .qm_rsp(qm_rsp[7]),
    .ev_valid(ev_valid[7]),
    .ev_data(ev_data[7]),
    .ev_rsp_valid(ev_rsp_valid[7]),
    .ev_rsp_data(ev_rsp_data[7]),
    .irq_valid(irq_valid[7]),
    .irq_data(irq_data[7]),
    .irq_confirm(irq_confirm[7]),
    .irq_credit(irq_credit[7]),
    .irq_cancel_valid(irq_cancel_valid[7]),
    .irq_cancel_data(irq_cancel_data[7])
  );

endmodule
