// Serves queue and vector requests and the register accesses that need a
// slice (per-function registers and CQ map entries), one at a time. The top's
// own checks come first, the slice gets the request with the pool verdict and
// answers on qm_done, and the pools follow its answer. CQ create and delete
// then write the map byte through the event stream before the response.
module nsrm_queue_sequencer
  import nsrm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_all,

  // Queue and vector port
  input  logic q_req_valid,
  output logic q_req_ready,
  input  logic [Q_REQ_W-1:0] q_req_data,
  output logic q_resp_valid,
  input  logic q_resp_ready,
  output logic [Q_RESP_W-1:0] q_resp_data,

  // Register accesses
  input  logic reg_request,
  input  logic reg_map,
  input  logic reg_write,
  input  logic [2:0] reg_slice,
  input  logic [3:0] reg_function,
  input  logic [5:0] reg_index,
  input  logic [31:0] reg_wdata,
  output logic reg_done,
  output logic [31:0] reg_read_data,

  // Pools
  input  logic [13:0] sq_pool_size,
  input  logic [13:0] cq_pool_size,
  input  logic [13:0] vec_pool_size,
  output logic [13:0] sq_pool_count,
  output logic [13:0] cq_pool_count,
  output logic [13:0] vec_pool_count,

  // Slice queue managers
  output logic [SLICES-1:0] qm_valid,
  output qm_request_t qm_data,
  input  logic [SLICES-1:0] qm_done,
  input  qm_response_t [SLICES-1:0] qm_rsp,

  // CQ map accesses in the event stream
  output logic map_valid,
  output logic [2:0] map_slice,
  output slice_event_t map_event,
  input  logic map_inserted,
  input  logic [SLICES-1:0] ev_rsp_valid,
  input  logic [SLICES-1:0][7:0] ev_rsp_data,

  output logic count_refused
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_CHECK,
    S_SLICE,
    S_MAP,
    S_MAP_READ,
    S_RESPOND,
    S_REG_DONE
  } state_t;

  state_t state;

  // Request fields
  logic [Q_REQ_W-1:0] request;
  logic [3:0] request_op;
  logic [7:0] request_function;
  logic [15:0] request_queue;
  logic [6:0] request_vector;
  logic request_enable;
  logic [7:0] request_count;
  logic [3:0] request_tag;

  assign request_op = request[3:0];
  assign request_function = request[11:4];
  assign request_queue = request[27:12];
  assign request_vector = request[34:28];
  assign request_enable = request[35];
  assign request_count = request[43:36];
  assign request_tag = request[47:44];

  // Top checks
  logic queue_op;
  logic cq_op;
  logic queue_bad;
  logic vector_bad;
  logic [3:0] count_register;
  logic [14:0] vec_pool_sum;
  logic pool_ok;

  assign queue_op = request_op <= QOP_CQ_DELETE;
  assign cq_op = request_op == QOP_CQ_CREATE || request_op == QOP_CQ_DELETE;
  assign queue_bad = queue_op && request_queue[15:6] != '0;

  // The slice sees six bits of vector number and count, so the top refuses
  // the values that do not fit. A free of 64 or more is refused here, which is
  // exact while no function holds 64 vectors.
  always_comb begin
    case (request_op)
      QOP_CQ_CREATE: vector_bad = request_enable && request_vector[6];
      QOP_VEC_ALLOC: vector_bad = request_count == '0 || request_count > 8'(NSRM_VECTORS);
      QOP_VEC_FREE: vector_bad = request_count == '0 || request_count[7:6] != '0;
      default: vector_bad = 1'b0;
    endcase
  end

  // A request refused here still reports the function's count, which is read
  // from the slice as per-function register 4, 5 or 6.
  always_comb begin
    if (request_op[2]) begin
      count_register = 4'd6;
    end else if (request_op[1]) begin
      count_register = 4'd5;
    end else begin
      count_register = 4'd4;
    end
  end

  assign vec_pool_sum = {1'b0, vec_pool_count} + {7'b0, request_count};

  always_comb begin
    case (request_op)
      QOP_SQ_CREATE: pool_ok = sq_pool_count < sq_pool_size;
      QOP_CQ_CREATE: pool_ok = cq_pool_count < cq_pool_size;
      QOP_VEC_ALLOC: pool_ok = vec_pool_sum <= {1'b0, vec_pool_size};
      default: pool_ok = 1'b1;
    endcase
  end

  // Slice words
  qm_request_t queue_word;
  qm_request_t register_word;
  slice_event_t create_map_event;
  slice_event_t register_map_event;

  always_comb begin
    queue_word = '0;
    queue_word.local_function = request_function[3:0];
    queue_word.queue_id = request_queue[5:0];
    queue_word.interrupt_enable = request_enable;
    queue_word.vector = request_vector[5:0];
    queue_word.count = request_count[5:0];
    queue_word.pool_ok = pool_ok;
    if (queue_bad || vector_bad) begin
      queue_word.op = QOP_REG_READ;
      queue_word.register_select = count_register;
    end else begin
      queue_word.op = request_op;
    end
  end

  always_comb begin
    register_word = '0;
    register_word.op = reg_write ? QOP_REG_WRITE : QOP_REG_READ;
    register_word.local_function = reg_function;
    register_word.register_select = reg_index[3:0];
    register_word.write_data = reg_wdata;
  end

  always_comb begin
    create_map_event.kind = SEV_MAP_WRITE;
    create_map_event.local_function = request_function[3:0];
    create_map_event.id = request_queue[5:0];
    if (request_op == QOP_CQ_CREATE) begin
      create_map_event.map_data = {request_enable, 1'b0, request_vector[5:0]};
    end else begin
      create_map_event.map_data = '0;
    end
  end

  always_comb begin
    register_map_event.kind = reg_write ? SEV_MAP_WRITE : SEV_MAP_READ;
    register_map_event.local_function = reg_function;
    register_map_event.id = reg_index;
    register_map_event.map_data = {reg_wdata[7], 1'b0, reg_wdata[5:0]};
  end

  // Slice answers
  logic [2:0] slice_number;
  qm_response_t answer;
  logic answer_valid;
  logic map_answer_valid;
  logic [7:0] map_answer;

  assign answer_valid = qm_done[slice_number];
  assign answer = qm_rsp[slice_number];
  assign map_answer_valid = ev_rsp_valid[slice_number];
  assign map_answer = ev_rsp_data[slice_number];

  // Sequencer
  logic serving_register;
  logic serving_map_read;
  logic refused_here;
  logic [3:0] refused_status;
  logic request_taken;

  assign request_taken = q_req_valid && q_req_ready;
  assign reg_done = state == S_REG_DONE;
  assign map_slice = slice_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      q_req_ready <= 1'b0;
      q_resp_valid <= 1'b0;
      q_resp_data <= '0;
      qm_valid <= '0;
      map_valid <= 1'b0;
      sq_pool_count <= '0;
      cq_pool_count <= '0;
      vec_pool_count <= '0;
      count_refused <= 1'b0;
    end else begin
      qm_valid <= '0;
      count_refused <= q_resp_valid && q_resp_ready && q_resp_data[3:0] != QST_OK;

      case (state)
        S_IDLE: begin
          if (request_taken) begin
            state <= S_CHECK;
          end else if (reg_request) begin
            if (reg_map) begin
              map_valid <= 1'b1;
              state <= S_MAP;
            end else begin
              qm_valid[reg_slice] <= 1'b1;
              state <= S_SLICE;
            end
          end
        end

        S_CHECK: begin
          if (request_function[7]) begin
            q_resp_data <= {8'd0, request_tag, QST_BAD_FUNCTION};
            q_resp_valid <= 1'b1;
            state <= S_RESPOND;
          end else if (request_op > QOP_VEC_FREE) begin
            q_resp_data <= {8'd0, request_tag, QST_BAD_OP};
            q_resp_valid <= 1'b1;
            state <= S_RESPOND;
          end else begin
            qm_valid[request_function[6:4]] <= 1'b1;
            state <= S_SLICE;
          end
        end

        S_SLICE: begin
          if (answer_valid) begin
            if (serving_register) begin
              state <= S_REG_DONE;
            end else if (refused_here) begin
              q_resp_data <= {answer.read_data[7:0], request_tag, refused_status};
              q_resp_valid <= 1'b1;
              state <= S_RESPOND;
            end else begin
              q_resp_data <= {answer.value, request_tag, answer.status};
              if (answer.status == QST_OK) begin
                case (request_op)
                  QOP_SQ_CREATE: sq_pool_count <= sq_pool_count + 14'd1;
                  QOP_SQ_DELETE: sq_pool_count <= sq_pool_count - 14'd1;
                  QOP_CQ_CREATE: cq_pool_count <= cq_pool_count + 14'd1;
                  QOP_CQ_DELETE: cq_pool_count <= cq_pool_count - 14'd1;
                  QOP_VEC_ALLOC: vec_pool_count <= vec_pool_count + {6'b0, request_count};
                  QOP_VEC_FREE: vec_pool_count <= vec_pool_count - {6'b0, request_count};
                  default: ;
                endcase
              end
              if (answer.status == QST_OK && cq_op) begin
                map_valid <= 1'b1;
                state <= S_MAP;
              end else begin
                q_resp_valid <= 1'b1;
                state <= S_RESPOND;
              end
            end
          end
        end

        S_MAP: begin
          if (map_inserted) begin
            map_valid <= 1'b0;
            if (!serving_register) begin
              q_resp_valid <= 1'b1;
              state <= S_RESPOND;
            end else if (serving_map_read) begin
              state <= S_MAP_READ;
            end else begin
              state <= S_REG_DONE;
            end
          end
        end

        S_MAP_READ: begin
          if (map_answer_valid) begin
            state <= S_REG_DONE;
          end
        end

        S_RESPOND: begin
          if (q_resp_ready) begin
            q_resp_valid <= 1'b0;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // The register port keeps its request up until reg_done, so the port is
      // closed while one waits.
      q_req_ready <= init_all && !reg_request && ((state == S_IDLE && !request_taken) || (state == S_RESPOND && q_resp_ready) || state == S_REG_DONE);
    end
  end

  // Request and slice words
  logic request_load;
  logic register_load;
  logic word_load;
  logic request_clk;
  logic word_clk;

  assign request_load = state == S_IDLE && request_taken;
  assign register_load = state == S_IDLE && !request_taken && reg_request;
  assign word_load = register_load || state == S_CHECK;

  nsrm_clock_gate u_request_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(request_load),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  nsrm_clock_gate u_word_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(word_load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= q_req_data;
  end

  always_ff @(posedge word_clk) begin
    qm_data <= (state == S_CHECK) ? queue_word : register_word;
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      serving_register <= 1'b0;
    end else if (register_load) begin
      slice_number <= reg_slice;
      serving_register <= 1'b1;
      serving_map_read <= !reg_write;
      map_event <= register_map_event;
    end

    if (state == S_CHECK) begin
      slice_number <= request_function[6:4];
      refused_here <= queue_bad || vector_bad;
      refused_status <= queue_bad ? QST_BAD_QUEUE : QST_BAD_VECTOR;
    end

    if (state == S_SLICE && answer_valid && !serving_register) begin
      map_event <= create_map_event;
    end

    if (state == S_SLICE && answer_valid && serving_register) begin
      reg_read_data <= answer.read_data;
    end else if (state == S_MAP && map_inserted) begin
      reg_read_data <= '0;
    end else if (state == S_MAP_READ && map_answer_valid) begin
      reg_read_data <= {24'b0, map_answer & 8'hbf};
    end
  end

endmodule
