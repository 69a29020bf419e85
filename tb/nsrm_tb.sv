// Self-checking testbench of nsrm_top. A run plays one case of tests/cases
// segment by segment: items go to their ports in file order, every output is
// compared with the case's expected files, and a barrier closes each segment.
// The port protocols and the cycle-level rules of the interface specification
// are checked as assertions while the case runs.
module nsrm_tb;
  import nsrm_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Case limits
  localparam int STIM_MAX = 32768;
  localparam int EXPECT_MAX = 32768;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam int RUN_LIMIT_CYCLES = 400000;
  localparam int MISMATCH_LIMIT = 50;
  localparam int TAIL_CYCLES = 64;

  // Figures of the interface specification. The case generator reads the two
  // reset minimums from here, so a new minimum is one line here and a new run
  // of the generator.
  localparam int SWEEP_MIN_CYCLES = 256;
  localparam int SWEEP_MAX_CYCLES = 300;
  localparam int LATENCY_LIMIT = 14;
  localparam int RESET_MIN_CYCLES = 20;
  localparam int REG_RESET_MIN_CYCLES = 10;
  localparam int ACK_AFTER_RESET_EDGES = 3;
  localparam int PORT_MASK_EDGES = 3;
  localparam int FUNCTIONS = 128;
  localparam int MASK_TRACKED = 4;
  localparam int MASK_RELEASE_CYCLES = 6;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0001;
  localparam realtime SCAN_EN_SETTLE_NS = 10.0;

  // First reset of a run
  localparam int INITIAL_RESET_CYCLES = RESET_MIN_CYCLES + 4;
  localparam int INITIAL_REG_RESET_CYCLES = REG_RESET_MIN_CYCLES + 2;

  // Item kinds of stim.mem
  localparam logic [7:0] ITEM_COMMAND = 8'h01;
  localparam logic [7:0] ITEM_QUEUE = 8'h02;
  localparam logic [7:0] ITEM_EVENT = 8'h03;
  localparam logic [7:0] ITEM_REG_READ = 8'h04;
  localparam logic [7:0] ITEM_REG_WRITE = 8'h05;
  localparam logic [7:0] ITEM_BARRIER = 8'h10;
  localparam logic [7:0] ITEM_IDLE = 8'h11;
  localparam logic [7:0] ITEM_SINK = 8'h12;
  localparam logic [7:0] ITEM_RESET_CORE = 8'h13;
  localparam logic [7:0] ITEM_RESET_REG = 8'h14;
  localparam logic [7:0] ITEM_RESET_BOTH = 8'h15;
  localparam logic [7:0] ITEM_TEST_CONTROLS = 8'h16;
  localparam logic [7:0] ITEM_END = 8'h1F;

  // Ports of the bench
  localparam int PORT_CMD = 0;
  localparam int PORT_QUEUE = 1;
  localparam int PORT_EVENT = 2;
  localparam int PORT_REG = 3;

  // Sink modes
  localparam logic [7:0] SINK_HIGH = 8'd0;
  localparam logic [7:0] SINK_LOW = 8'd1;
  localparam logic [7:0] SINK_HALF = 8'd2;
  localparam logic [7:0] SINK_MOSTLY = 8'd3;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real core_period_ns = 1.0;
  real reg_period_ns = 4.0;
  real reg_phase_ns = 0.0;

  // Design ports
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic cmd_in_valid = 1'b0;
  logic cmd_in_ready;
  logic [CMD_IN_W-1:0] cmd_in_data = '0;
  logic cmd_out_valid;
  logic cmd_out_ready = 1'b0;
  logic [CMD_OUT_W-1:0] cmd_out_data;
  logic q_req_valid = 1'b0;
  logic q_req_ready;
  logic [Q_REQ_W-1:0] q_req_data = '0;
  logic q_resp_valid;
  logic q_resp_ready = 1'b0;
  logic [Q_RESP_W-1:0] q_resp_data;
  logic evt_valid = 1'b0;
  logic evt_ready;
  logic [EVT_W-1:0] evt_data = '0;
  logic vec_valid;
  logic vec_ready = 1'b0;
  logic [VEC_OUT_W-1:0] vec_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  nsrm_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cmd_in_valid(cmd_in_valid),
    .cmd_in_ready(cmd_in_ready),
    .cmd_in_data(cmd_in_data),
    .cmd_out_valid(cmd_out_valid),
    .cmd_out_ready(cmd_out_ready),
    .cmd_out_data(cmd_out_data),
    .q_req_valid(q_req_valid),
    .q_req_ready(q_req_ready),
    .q_req_data(q_req_data),
    .q_resp_valid(q_resp_valid),
    .q_resp_ready(q_resp_ready),
    .q_resp_data(q_resp_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .vec_valid(vec_valid),
    .vec_ready(vec_ready),
    .vec_data(vec_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // Case files
  string case_name = "";
  string case_dir = "";
  logic [255:0] stim [STIM_MAX];
  logic [159:0] exp_cmd [EXPECT_MAX];
  logic [31:0] exp_q [EXPECT_MAX];
  logic [47:0] exp_reg [EXPECT_MAX];
  logic [31:0] exp_vec [EXPECT_MAX];
  logic [31:0] counts [8];
  int stim_count = 0;
  int cmd_count = 0;
  int q_count = 0;
  int reg_count = 0;
  int vec_count = 0;

  // Results
  int mismatches = 0;
  int bench_errors = 0;
  bit run_over = 1'b0;
  bit verbose = 1'b0;

  // Shared state of the controller and the ports
  int segment = 0;
  bit setup_done = 1'b0;
  bit core_abandoned = 1'b0;
  bit reg_abandoned = 1'b0;
  bit core_flush = 1'b0;
  bit reg_flush = 1'b0;
  int resets_active = 0;
  bit idle_wait = 1'b0;
  int released [4] = '{0, 0, 0, 0};
  int finished [4] = '{0, 0, 0, 0};
  int cmd_items [$];
  int queue_items [$];
  int event_items [$];
  int reg_items [$];
  logic [7:0] cmd_sink_mode = SINK_HIGH;
  logic [7:0] q_sink_mode = SINK_HIGH;
  logic [7:0] vec_sink_mode = SINK_HIGH;
  logic [31:0] random_state = 32'h1;
  int unsigned cycle = 0;
  int unsigned last_progress = 0;
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;

  // Expected outputs of the open segment
  int cmd_ptr = 0;
  int cmd_end = 0;
  int q_ptr = 0;
  int q_end = 0;
  int reg_ptr = 0;
  int reg_end = 0;
  int vec_start = 0;
  int vec_end = 0;
  bit vec_matched [EXPECT_MAX];

  // Helpers

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit is_table_address(logic [15:0] address);
    return (address >= 16'h4000 && address < 16'h4800) || (address >= 16'h8000 && address < 16'hC000);
  endfunction

  function automatic bit is_map_address(logic [15:0] address);
    return address >= 16'h2000 && address < 16'h4000;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic sink_level(logic [7:0] mode, logic [31:0] draw);
    case (mode)
      SINK_LOW: return 1'b0;
      SINK_HALF: return draw[7:0] < 8'd128;
      SINK_MOSTLY: return draw[7:0] < 8'd230;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void mismatch(string text);
    mismatches++;
    $display("MISMATCH case=%s segment=%0d time=%0.3f ns: %s", case_name, segment, $realtime, text);
    if (mismatches == MISMATCH_LIMIT) begin
      $display("NOTE run stopped after %0d mismatches", MISMATCH_LIMIT);
      finish_run();
    end
  endfunction

  function automatic void bench_error(string text);
    bench_errors++;
    $display("BENCH ERROR case=%s segment=%0d time=%0.3f ns: %s", case_name, segment, $realtime, text);
  endfunction

  function automatic string command_fields(logic [CMD_OUT_W-1:0] data);
    return $sformatf("tag=%h function=%h sq=%h opcode=%h nlb=%h status=%h plba=%h second=%h split=%b corrected=%b%b write=%b",
                     data[15:0], data[23:16], data[39:24], data[47:40], data[63:48], data[71:64],
                     data[113:72], data[139:114], data[140], data[142], data[141], data[143]);
  endfunction

  // Case loading

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case();
    string path;
    for (int i = 0; i < STIM_MAX; i++) begin
      stim[i] = '1;
    end
    for (int i = 0; i < EXPECT_MAX; i++) begin
      exp_cmd[i] = '1;
      exp_q[i] = '1;
      exp_reg[i] = '1;
      exp_vec[i] = '1;
      vec_matched[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      counts[i] = '1;
    end

    path = {case_dir, "/counts.mem"};
    if (!file_exists(path)) begin
      bench_error({"missing ", path});
      return;
    end
    $readmemh(path, counts);
    stim_count = int'(counts[0]);
    cmd_count = int'(counts[1]);
    q_count = int'(counts[2]);
    reg_count = int'(counts[3]);
    vec_count = int'(counts[4]);
    if (counts[4] == '1 || stim_count < 1 || stim_count >= STIM_MAX || cmd_count >= EXPECT_MAX || q_count >= EXPECT_MAX
        || reg_count >= EXPECT_MAX || vec_count >= EXPECT_MAX || cmd_count < 0 || q_count < 0 || reg_count < 0 || vec_count < 0) begin
      bench_error($sformatf("counts.mem is incomplete or out of range: %0d %0d %0d %0d %0d", stim_count, cmd_count, q_count, reg_count, vec_count));
      return;
    end

    path = {case_dir, "/stim.mem"};
    if (!file_exists(path)) begin
      bench_error({"missing ", path});
      return;
    end
    $readmemh(path, stim);
    if (stim[stim_count - 1][255:248] != ITEM_END || stim[stim_count] != '1) begin
      bench_error($sformatf("stim.mem does not hold %0d items ending in the end item", stim_count));
    end

    if (cmd_count > 0) begin
      path = {case_dir, "/exp_cmd.mem"};
      if (!file_exists(path)) begin
        bench_error({"missing ", path});
      end else begin
        $readmemh(path, exp_cmd);
        if (exp_cmd[cmd_count - 1] == '1 || exp_cmd[cmd_count] != '1) begin
          bench_error($sformatf("exp_cmd.mem does not hold %0d entries", cmd_count));
        end
      end
    end
    if (q_count > 0) begin
      path = {case_dir, "/exp_q.mem"};
      if (!file_exists(path)) begin
        bench_error({"missing ", path});
      end else begin
        $readmemh(path, exp_q);
        if (exp_q[q_count - 1] == '1 || exp_q[q_count] != '1) begin
          bench_error($sformatf("exp_q.mem does not hold %0d entries", q_count));
        end
      end
    end
    if (reg_count > 0) begin
      path = {case_dir, "/exp_reg.mem"};
      if (!file_exists(path)) begin
        bench_error({"missing ", path});
      end else begin
        $readmemh(path, exp_reg);
        if (exp_reg[reg_count - 1] == '1 || exp_reg[reg_count] != '1) begin
          bench_error($sformatf("exp_reg.mem does not hold %0d entries", reg_count));
        end
      end
    end
    if (vec_count > 0) begin
      path = {case_dir, "/exp_vec.mem"};
      if (!file_exists(path)) begin
        bench_error({"missing ", path});
      end else begin
        $readmemh(path, exp_vec);
        if (exp_vec[vec_count - 1] == '1 || exp_vec[vec_count] != '1) begin
          bench_error($sformatf("exp_vec.mem does not hold %0d entries", vec_count));
        end
      end
    end
  endtask

  // Clocks
  // The reg_clk phase depends on the case name, so that different cases meet
  // the register crossing at different points of core_clk. At the 1 ns period
  // no offset puts a reg_clk edge on a core_clk edge.

  initial begin : clock_setup
    int unsigned name_hash;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "";
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      core_period_ns = 1.0;
    end
    name_hash = 32'd5381;
    for (int i = 0; i < case_name.len(); i++) begin
      name_hash = name_hash * 33 + int'(case_name[i]);
    end
    reg_phase_ns = 0.113 + 0.25 * real'(name_hash % 16);
    random_state = (name_hash == 0) ? 32'h1 : name_hash;
    begin
      int unsigned seed;
      if ($value$plusargs("seed=%d", seed) && seed != 0) begin
        random_state = seed;
      end
    end
    verbose = $test$plusargs("verbose");
    case_dir = {"tests/cases/", case_name};
    setup_done = 1'b1;
  end

  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : initial_register_reset
    wait (setup_done);
    repeat (INITIAL_REG_RESET_CYCLES) @(posedge reg_clk);
    #(reg_period_ns / 4.0);
    reg_rst_n = 1'b1;
  end

  initial begin : register_clock
    wait (setup_done);
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Sinks

  always @(posedge core_clk) begin : sinks
    cmd_out_ready <= sink_level(cmd_sink_mode, next_random());
    q_resp_ready <= sink_level(q_sink_mode, next_random());
    vec_ready <= sink_level(vec_sink_mode, next_random());
  end

  // Core port sources
  // A source takes its next item when idle, waits the item's gap and then
  // holds valid until the transfer. A flush drops the item in progress and
  // every queued one, as a source in reset would.

  typedef enum logic [1:0] {
    SOURCE_IDLE,
    SOURCE_GAP,
    SOURCE_OFFER
  } source_state_t;

  source_state_t source_state [3] = '{SOURCE_IDLE, SOURCE_IDLE, SOURCE_IDLE};
  int source_item [3] = '{0, 0, 0};
  int source_gap [3] = '{0, 0, 0};

  function automatic bit pop_source_item(int port, output int item);
    item = 0;
    case (port)
      PORT_CMD: begin
        if (cmd_items.size() == 0) return 1'b0;
        item = cmd_items.pop_front();
      end
      PORT_QUEUE: begin
        if (queue_items.size() == 0) return 1'b0;
        item = queue_items.pop_front();
      end
      default: begin
        if (event_items.size() == 0) return 1'b0;
        item = event_items.pop_front();
      end
    endcase
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin : core_sources
    bit [2:0] taken;
    int item;
    taken[PORT_CMD] = rst_n && cmd_in_valid && cmd_in_ready;
    taken[PORT_QUEUE] = rst_n && q_req_valid && q_req_ready;
    taken[PORT_EVENT] = rst_n && evt_valid && evt_ready;
    for (int port = 0; port < 3; port++) begin
      if (core_flush) begin
        if (source_state[port] != SOURCE_IDLE) begin
          finished[port]++;
        end
        while (pop_source_item(port, item)) begin
          finished[port]++;
        end
        source_state[port] = SOURCE_IDLE;
      end else begin
        if (source_state[port] == SOURCE_OFFER && taken[port]) begin
          finished[port]++;
          source_state[port] = SOURCE_IDLE;
        end
        if (source_state[port] == SOURCE_IDLE && pop_source_item(port, item)) begin
          source_item[port] = item;
          source_gap[port] = int'(stim[item][247:240]);
          source_state[port] = SOURCE_GAP;
        end
        if (source_state[port] == SOURCE_GAP) begin
          if (source_gap[port] == 0) begin
            source_state[port] = SOURCE_OFFER;
          end else begin
            source_gap[port]--;
          end
        end
      end
    end
    core_flush = 1'b0;

    cmd_in_valid <= source_state[PORT_CMD] == SOURCE_OFFER;
    cmd_in_data <= (source_state[PORT_CMD] == SOURCE_OFFER) ? stim[source_item[PORT_CMD]][CMD_IN_W-1:0] : '0;
    q_req_valid <= source_state[PORT_QUEUE] == SOURCE_OFFER;
    q_req_data <= (source_state[PORT_QUEUE] == SOURCE_OFFER) ? stim[source_item[PORT_QUEUE]][Q_REQ_W-1:0] : '0;
    evt_valid <= source_state[PORT_EVENT] == SOURCE_OFFER;
    evt_data <= (source_state[PORT_EVENT] == SOURCE_OFFER) ? stim[source_item[PORT_EVENT]][EVT_W-1:0] : '0;
  end

  // Monitor state

  bit reset_acted = 1'b0;
  int unsigned since_release = 0;
  bit q_busy = 1'b0;
  bit port_open = 1'b0;
  bit ready_seen = 1'b0;
  int unsigned offered_cycles = 0;
  int unsigned accepted_commands = 0;
  int unsigned latency_max = 0;
  int unsigned latency_checked = 0;
  realtime traffic_start_time = 0.0;
  realtime traffic_end_time = 0.0;
  bit traffic_started = 1'b0;
  int unsigned epoch = 0;
  int unsigned accept_cycle [$];
  bit accept_clean [$];
  int unsigned accept_epoch [$];
  int unsigned transfers [6] = '{0, 0, 0, 0, 0, 0};
  int unsigned table_checks = 0;
  int unsigned status_checks = 0;
  int unsigned mask_sets = 0;
  int unsigned window_messages = 0;
  int unsigned core_resets = 0;
  int unsigned reg_resets = 0;

  // Mask shadow. Every vector is masked after rst_n, and a mask-set event
  // accepted in cycle t bars every message that first shows on vec_valid
  // after cycle t + 1, until a mask-clear event for the vector is accepted.
  logic [63:0] shadow_masked [FUNCTIONS];
  int unsigned shadow_set_cycle [FUNCTIONS * 64];
  bit vec_was_valid = 1'b0;
  bit vec_was_taken = 1'b0;
  logic [7:0] vec_sequence = '0;

  // Mask-set release. Outside reset, the sweep and CQ map accesses, evt_ready
  // may be low only while four mask-set events can still be tracked: every
  // well-formed one accepted in the six cycles before, and a malformed one
  // accepted in the cycle before.
  int unsigned mask_set_cycles [$];
  bit malformed_mask_set_last = 1'b0;
  int mask_tracked_last = 0;
  bit event_open = 1'b0;
  bit queue_map_busy = 1'b0;
  bit register_map_open = 1'b0;
  bit register_map_orphan = 1'b0;
  int unsigned mask_release_checks = 0;

  // Register port master

  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_GAP,
    MASTER_REQUEST,
    MASTER_RELEASE
  } master_state_t;

  master_state_t master_state = MASTER_IDLE;
  int master_item = 0;
  int master_gap = 0;
  realtime request_time = 0.0;
  int unsigned request_commands = 0;
  int unsigned ack_rise_outputs = 0;
  realtime ack_rise_time = 0.0;
  realtime first_transfer_time = 0.0;
  bit transfer_since_release = 1'b0;
  bit reg_reset_acted = 1'b0;
  int unsigned reg_reset_edges = 0;
  int unsigned core_reset_reg_edges = 0;

  // A table access that reg_rst_n cut off after the core side had taken it
  bit cut_access_open = 1'b0;
  int unsigned cut_access_commands = 0;
  int unsigned cut_access_checks = 0;

  // Core-side counts read by the register checks
  int unsigned cmd_in_count = 0;
  int unsigned cmd_out_count = 0;

  task automatic check_register_read(logic [15:0] address, logic [31:0] data);
    logic [47:0] entry;
    if (reg_ptr >= reg_end) begin
      mismatch($sformatf("unexpected register read data: address %h read %h", address, data));
      return;
    end
    entry = exp_reg[reg_ptr];
    if (entry[31:0] !== data) begin
      mismatch($sformatf("register read %0d of address %h: expected %h got %h", reg_ptr, address, entry[31:0], data));
    end
    reg_ptr++;
  endtask

  always @(posedge reg_clk) begin : register_master
    int item;
    if (reg_flush || !reg_rst_n) begin
      if (reg_flush) begin
        // Four reg_clk cycles after the request the core side has surely begun it
        if (master_state == MASTER_REQUEST && is_table_address(reg_addr) && rst_n && !reg_ack
            && $realtime - request_time >= 4.0 * reg_period_ns) begin
          cut_access_open = 1'b1;
          cut_access_commands = request_commands;
        end
        if (master_state != MASTER_IDLE) begin
          finished[PORT_REG]++;
        end
        while (reg_items.size() > 0) begin
          item = reg_items.pop_front();
          finished[PORT_REG]++;
        end
        reg_flush = 1'b0;
      end
      master_state = MASTER_IDLE;
      reg_req <= 1'b0;
    end else begin
      case (master_state)
        MASTER_REQUEST: begin
          if (reg_ack) begin
            last_progress = cycle;
            if (!reg_we) begin
              check_register_read(reg_addr, reg_rdata);
            end

            // Table order: every command accepted before the request has left
            if (is_table_address(reg_addr) && request_time > rst_fall_time) begin
              table_checks++;
              a_table_order: assert (ack_rise_outputs >= request_commands)
                else $error("TABLE_ACK_ORDER: table access %h acknowledged at %0.3f ns with %0d of %0d earlier commands out", reg_addr, ack_rise_time, ack_rise_outputs, request_commands);
            end

            // STATUS against transfers since the last release
            if (!reg_we && reg_addr == STATUS_ADDRESS) begin
              status_checks++;
            end
            if (!reg_we && reg_addr == STATUS_ADDRESS && request_time > rst_fall_time && !reg_rdata[0]) begin
              a_status_order: assert (!(transfer_since_release && first_transfer_time < request_time))
                else $error("STATUS_BEFORE_TRANSFER: STATUS[0] read 0 after a port transfer at %0.3f ns", first_transfer_time);
            end

            reg_req <= 1'b0;
            master_state = MASTER_RELEASE;
          end
        end
        MASTER_RELEASE: begin
          if (!reg_ack) begin
            finished[PORT_REG]++;
            master_state = MASTER_IDLE;
          end
        end
        default: begin
        end
      endcase

      if (master_state == MASTER_IDLE && reg_items.size() > 0) begin
        master_item = reg_items.pop_front();
        master_gap = int'(stim[master_item][247:240]);
        master_state = MASTER_GAP;
      end
      if (master_state == MASTER_GAP) begin
        if (master_gap == 0) begin
          reg_req <= 1'b1;
          reg_we <= stim[master_item][255:248] == ITEM_REG_WRITE;
          reg_addr <= stim[master_item][47:32];
          reg_wdata <= (stim[master_item][255:248] == ITEM_REG_WRITE) ? stim[master_item][31:0] : '0;
          request_time = $realtime;
          request_commands = cmd_in_count;
          master_state = MASTER_REQUEST;
        end else begin
          master_gap--;
        end
      end
    end
  end

  // The ack level is timed on its own edge, so the table-order check does not
  // credit command transfers made between the rise and the master's sample.
  // reg_clk edges since rst_n fell. The count is blocking, so at an edge that
  // raises reg_ack it already includes that edge.
  always @(posedge reg_clk) begin : core_reset_edges
    if (rst_n) begin
      core_reset_reg_edges = 0;
    end else if (core_reset_reg_edges < 32'hFFFF) begin
      core_reset_reg_edges = core_reset_reg_edges + 1;
    end
  end

  always @(posedge reg_ack) begin : ack_rise
    ack_rise_outputs = cmd_out_count;
    ack_rise_time = $realtime;
    if (setup_done && reset_acted) begin
      a_ack_quiet: assert (!((!rst_n && core_reset_reg_edges > ACK_AFTER_RESET_EDGES) || (rst_n && since_release < SWEEP_MIN_CYCLES)))
        else $error("REG_ACK_IN_RESET: reg_ack rose in segment %0d with rst_n %b, at reg_clk edge %0d of the reset, %0.3f ns after its assertion and %0d cycles after its release",
                    segment, rst_n, core_reset_reg_edges, $realtime - rst_fall_time, since_release);
    end

    // The first access after reg_rst_n waits for the one that the reset cut off,
    // and so for every command ahead of that table access
    if (cut_access_open && reg_rst_n) begin
      cut_access_checks++;
      a_cut_access_first: assert (ack_rise_outputs >= cut_access_commands)
        else $error("REG_RESET_ORDER: reg_ack rose at %0.3f ns with %0d of the %0d commands ahead of the table access that reg_rst_n cut off out",
                    $realtime, ack_rise_outputs, cut_access_commands);
      cut_access_open = 1'b0;
    end
  end

  // Monitors of the core ports

  task automatic check_command_out(logic [CMD_OUT_W-1:0] data);
    logic [159:0] entry;
    if (cmd_ptr >= cmd_end) begin
      mismatch($sformatf("unexpected cmd_out %h (%s)", data, command_fields(data)));
      return;
    end
    entry = exp_cmd[cmd_ptr];
    if (entry[CMD_OUT_W-1:0] !== data) begin
      mismatch($sformatf("cmd_out %0d: expected %h got %h\n  expected %s\n  got      %s", cmd_ptr, entry[CMD_OUT_W-1:0], data,
                         command_fields(entry[CMD_OUT_W-1:0]), command_fields(data)));
    end
    cmd_ptr++;
  endtask

  task automatic check_queue_response(logic [Q_RESP_W-1:0] data);
    logic [31:0] entry;
    if (q_ptr >= q_end) begin
      mismatch($sformatf("unexpected q_resp %h", data));
      return;
    end
    entry = exp_q[q_ptr];
    if (entry[Q_RESP_W-1:0] !== data) begin
      mismatch($sformatf("q_resp %0d: expected %h got %h (status %h tag %h count %0d)", q_ptr, entry[Q_RESP_W-1:0], data,
                         data[3:0], data[7:4], data[15:8]));
    end
    q_ptr++;
  endtask

  task automatic check_vector_message(logic [VEC_OUT_W-1:0] data);
    int found;
    found = -1;
    for (int i = vec_start; i < vec_end; i++) begin
      if (!vec_matched[i] && exp_vec[i][15:0] == data[15:0]) begin
        if (!exp_vec[i][16]) begin
          found = i;
          break;
        end
        if (found < 0) begin
          found = i;
        end
      end
    end
    if (found < 0) begin
      mismatch($sformatf("unexpected vec message function %0d vector %0d", data[7:0], data[15:8]));
    end else begin
      vec_matched[found] = 1'b1;
    end
    if (data[23:16] != vec_sequence) begin
      mismatch($sformatf("vec sequence number %0d, expected %0d", data[23:16], vec_sequence));
    end
    vec_sequence = data[23:16] + 8'd1;
  endtask

  function automatic bit event_malformed(logic [EVT_W-1:0] data);
    if (data[1:0] == 2'd3 || data[31:26] != '0 || int'(data[9:2]) >= FUNCTIONS) begin
      return 1'b1;
    end
    if (data[1:0] == 2'd0) begin
      return data[25:10] >= 16'd64;
    end
    return data[25:10] >= 16'(NSRM_VECTORS);
  endfunction

  always @(posedge core_clk) begin : monitors
    bit cmd_in_taken;
    bit cmd_out_taken;
    bit q_req_taken;
    bit q_resp_taken;
    bit evt_taken;
    bit vec_taken;
    bit disturbed;
    bit clean;
    int unsigned latency;
    int unsigned function_index;
    int unsigned vector_index;
    int mask_tracked;
    bit mask_set_taken;

    cycle <= cycle + 1;

    if (!rst_n) begin
      reset_acted <= 1'b1;
      since_release <= 0;
      cut_access_open = 1'b0;
      q_busy <= 1'b0;
      port_open = 1'b0;
      ready_seen = 1'b0;
      transfer_since_release = 1'b0;
      accept_cycle.delete();
      accept_clean.delete();
      accept_epoch.delete();
      cmd_in_count = cmd_out_count;
      if (request_commands > cmd_out_count) begin
        request_commands = cmd_out_count;
      end
      vec_sequence = '0;
      vec_was_valid = 1'b0;
      vec_was_taken = 1'b0;
      for (int f = 0; f < FUNCTIONS; f++) begin
        shadow_masked[f] = '1;
      end
      for (int i = 0; i < FUNCTIONS * 64; i++) begin
        shadow_set_cycle[i] = 0;
      end
      mask_set_cycles.delete();
      malformed_mask_set_last = 1'b0;
      mask_tracked_last = 0;
      event_open = 1'b0;
      queue_map_busy = 1'b0;
      register_map_open = 1'b0;
      register_map_orphan = 1'b0;
    end else begin
      if (since_release < 32'hFFFF_0000) begin
        since_release <= since_release + 1;
      end

      cmd_in_taken = cmd_in_valid && cmd_in_ready;
      cmd_out_taken = cmd_out_valid && cmd_out_ready;
      q_req_taken = q_req_valid && q_req_ready;
      q_resp_taken = q_resp_valid && q_resp_ready;
      evt_taken = evt_valid && evt_ready;
      vec_taken = vec_valid && vec_ready;

      if (cmd_in_taken || cmd_out_taken || q_req_taken || q_resp_taken || evt_taken || vec_taken) begin
        last_progress = cycle;
        if (!transfer_since_release) begin
          transfer_since_release = 1'b1;
          first_transfer_time = $realtime;
        end
      end

      // Sweep length
      if (cmd_in_ready) begin
        ready_seen = 1'b1;
      end
      if (since_release == SWEEP_MAX_CYCLES + 2) begin
        a_sweep_length: assert (ready_seen)
          else $error("SWEEP_LENGTH: cmd_in_ready still low %0d cycles after the release of rst_n", since_release);
      end

      // Latency bookkeeping: a table access, a stalled sink with commands
      // inside, or a reset opens a new epoch, and only commands that saw no
      // new epoch from acceptance to output are held to the limit.
      disturbed = ((reg_req || reg_ack) && is_table_address(reg_addr)) || (!cmd_out_ready && accept_cycle.size() > 0);
      if (disturbed) begin
        epoch++;
      end

      if (cmd_out_taken) begin
        transfers[1]++;
        cmd_out_count++;
        check_command_out(cmd_out_data);
        if (accept_cycle.size() == 0) begin
          mismatch("cmd_out transfer with no command inside");
        end else begin
          latency = cycle - accept_cycle.pop_front();
          clean = accept_clean.pop_front() && accept_epoch.pop_front() == epoch;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (clean) begin
            latency_checked++;
            a_latency: assert (latency <= LATENCY_LIMIT)
              else $error("LATENCY: command left %0d cycles after acceptance with cmd_out_ready high and no competition", latency);
          end
        end
        traffic_end_time = $realtime;
      end

      if (cmd_in_ready) begin
        port_open = 1'b1;
      end
      if (port_open && cmd_in_valid) begin
        offered_cycles++;
      end
      if (cmd_in_taken) begin
        transfers[0]++;
        accepted_commands++;
        cmd_in_count++;
        clean = !disturbed && (accept_cycle.size() == 0 || (accept_clean[$] && accept_epoch[$] == epoch));
        accept_cycle.push_back(cycle);
        accept_clean.push_back(clean);
        accept_epoch.push_back(epoch);
        if (!traffic_started) begin
          traffic_started = 1'b1;
          traffic_start_time = $realtime;
        end
      end

      if (q_req_taken) begin
        transfers[2]++;
        q_busy <= 1'b1;
      end
      if (q_resp_taken) begin
        transfers[3]++;
        q_busy <= 1'b0;
        check_queue_response(q_resp_data);
      end

      // A message first seen on vec_valid is judged against the mask shadow
      // before this cycle's event is applied.
      if (vec_valid && (!vec_was_valid || vec_was_taken)) begin
        function_index = int'(vec_data[7:0]);
        vector_index = int'(vec_data[15:8]);
        a_vec_range: assert (function_index < FUNCTIONS && vector_index < NSRM_VECTORS)
          else $error("VEC_RANGE: message for function %0d vector %0d", function_index, vector_index);
        if (function_index < FUNCTIONS && vector_index < NSRM_VECTORS) begin
          if (shadow_masked[function_index][vector_index]) begin
            window_messages++;
          end
          a_mask_window: assert (!(shadow_masked[function_index][vector_index] && cycle > shadow_set_cycle[function_index * 64 + vector_index] + 1))
            else $error("MASK_WINDOW: message for function %0d vector %0d first raised in cycle %0d, vector masked since cycle %0d",
                        function_index, vector_index, cycle, shadow_set_cycle[function_index * 64 + vector_index]);
        end
      end
      if (vec_taken) begin
        transfers[5]++;
        check_vector_message(vec_data);
      end
      vec_was_valid = vec_valid;
      vec_was_taken = vec_taken;

      // CQ map accesses in progress. A register access that reg_rst_n cut
      // off may still be finished by the core side, which is certain only
      // once a later access has been acknowledged.
      if (reg_req && is_map_address(reg_addr)) begin
        register_map_open = 1'b1;
      end
      if (register_map_open && !reg_rst_n) begin
        register_map_orphan = 1'b1;
      end
      if (register_map_orphan && reg_rst_n && reg_ack) begin
        register_map_orphan = 1'b0;
      end

      // Mask-set release
      while (mask_set_cycles.size() > 0 && mask_set_cycles[0] + MASK_RELEASE_CYCLES < cycle) begin
        void'(mask_set_cycles.pop_front());
      end
      mask_tracked = mask_set_cycles.size() + int'(malformed_mask_set_last);
      if (evt_ready) begin
        event_open = 1'b1;
      end
      if (since_release == SWEEP_MAX_CYCLES + 2) begin
        a_event_open: assert (event_open)
          else $error("EVENT_PORT_OPEN: evt_ready still low %0d cycles after the release of rst_n", since_release);
      end
      if (event_open && !queue_map_busy && !register_map_open && !register_map_orphan) begin
        if (mask_tracked_last >= MASK_TRACKED && mask_tracked < MASK_TRACKED) begin
          mask_release_checks++;
        end
        a_mask_release: assert (evt_ready || mask_tracked >= MASK_TRACKED)
          else $error("MASK_RELEASE: evt_ready low in cycle %0d with %0d mask-set events that can still be tracked and no CQ map access", cycle, mask_tracked);
      end
      mask_tracked_last = mask_tracked;
      mask_set_taken = evt_taken && evt_data[1:0] == 2'd1;
      malformed_mask_set_last = mask_set_taken && event_malformed(evt_data);
      if (mask_set_taken && !event_malformed(evt_data)) begin
        mask_set_cycles.push_back(cycle);
      end
      if (!reg_req && !reg_ack) begin
        register_map_open = 1'b0;
      end
      if (q_req_taken && (q_req_data[3:0] == 4'd2 || q_req_data[3:0] == 4'd3)) begin
        queue_map_busy = 1'b1;
      end
      if (q_resp_taken) begin
        queue_map_busy = 1'b0;
      end

      if (evt_taken) begin
        transfers[4]++;
        if (!event_malformed(evt_data)) begin
          function_index = int'(evt_data[9:2]);
          vector_index = int'(evt_data[15:10]);
          if (evt_data[1:0] == 2'd1) begin
            mask_sets++;
            shadow_masked[function_index][vector_index] = 1'b1;
            shadow_set_cycle[function_index * 64 + vector_index] = cycle;
          end else if (evt_data[1:0] == 2'd2) begin
            shadow_masked[function_index][vector_index] = 1'b0;
          end
        end
      end
    end
  end

  // Protocol rules of the ports

  wire core_ports_quiet = !(cmd_in_ready || q_req_ready || evt_ready || cmd_out_valid || q_resp_valid || vec_valid);
  int unsigned rst_low_edges = 0;

  always @(posedge core_clk) begin : rst_low_count
    if (!rst_n) begin
      if (rst_low_edges < 32'hFFFF) begin
        rst_low_edges <= rst_low_edges + 1;
      end
    end else begin
      rst_low_edges <= 0;
    end
  end

  // The ports close on the second or third core_clk edge after the pin falls
  a_reset_quiet: assert property (@(posedge core_clk) reset_acted && !rst_n && rst_low_edges >= PORT_MASK_EDGES |-> core_ports_quiet)
    else $error("RESET_QUIET: a valid or ready output is high %0d core_clk edges after rst_n fell", rst_low_edges);

  a_sweep_quiet: assert property (@(posedge core_clk) reset_acted && rst_n && since_release < SWEEP_MIN_CYCLES |-> core_ports_quiet)
    else $error("SWEEP_QUIET: a valid or ready output is high %0d cycles after the release of rst_n, inside the sweep", since_release);

  a_known_controls: assert property (@(posedge core_clk) reset_acted |-> !$isunknown({cmd_in_ready, cmd_out_valid, q_req_ready, q_resp_valid, evt_ready, vec_valid}))
    else $error("KNOWN_CONTROLS: a valid or ready output is unknown after reset");

  a_cmd_out_held: assert property (@(posedge core_clk) disable iff (!rst_n) cmd_out_valid && !cmd_out_ready |=> cmd_out_valid)
    else $error("CMD_OUT_VALID_HELD: cmd_out_valid fell before its transfer");

  a_cmd_out_stable: assert property (@(posedge core_clk) disable iff (!rst_n) cmd_out_valid && !cmd_out_ready |=> $stable(cmd_out_data))
    else $error("CMD_OUT_DATA_STABLE: cmd_out_data changed while waiting for cmd_out_ready");

  a_q_resp_held: assert property (@(posedge core_clk) disable iff (!rst_n) q_resp_valid && !q_resp_ready |=> q_resp_valid)
    else $error("Q_RESP_VALID_HELD: q_resp_valid fell before its transfer");

  a_q_resp_stable: assert property (@(posedge core_clk) disable iff (!rst_n) q_resp_valid && !q_resp_ready |=> $stable(q_resp_data))
    else $error("Q_RESP_DATA_STABLE: q_resp_data changed while waiting for q_resp_ready");

  a_vec_held: assert property (@(posedge core_clk) disable iff (!rst_n) vec_valid && !vec_ready |=> vec_valid)
    else $error("VEC_VALID_HELD: vec_valid fell before its transfer");

  a_vec_stable: assert property (@(posedge core_clk) disable iff (!rst_n) vec_valid && !vec_ready |=> $stable(vec_data))
    else $error("VEC_DATA_STABLE: vec_data changed while waiting for vec_ready");

  a_queue_single: assert property (@(posedge core_clk) disable iff (!rst_n) q_busy |-> !q_req_ready)
    else $error("QUEUE_ONE_AT_A_TIME: q_req_ready high while a request waits for its response");

  a_queue_solicited: assert property (@(posedge core_clk) disable iff (!rst_n) q_resp_valid |-> q_busy)
    else $error("QUEUE_RESPONSE_SOLICITED: q_resp_valid with no request outstanding");

  // Functional use leaves the chains' inputs to whatever drives them, so the
  // bench toggles scan_in with a 64-bit LFSR of its own, which leaves the
  // random streams of the cases as they were.
  logic [63:0] scan_lfsr = 64'h9E37_79B9_7F4A_7C15;
  always @(posedge core_clk) begin
    scan_lfsr <= {scan_lfsr[62:0], scan_lfsr[63] ^ scan_lfsr[62] ^ scan_lfsr[60] ^ scan_lfsr[59]};
    scan_in <= scan_lfsr[SCAN_CHAINS-1:0];
  end

  // The slices' scan outputs are held low in functional use. The flow-mode
  // constraints time these ports at the shift period on this rule.
  a_scan_out_quiet: assert property (@(posedge core_clk) !scan_en |-> scan_out == '0)
    else $error("SCAN_OUT_QUIET: a scan_out is not low while scan_en is low");

  // scan_en rule. The flow's constraints give paths from scan_en ten core_clk
  // cycles, which holds only if scan_en stays 0 in functional use, changes
  // only under scan_mode, and no rising edge of either clock comes within
  // 10 ns after a change.
  realtime scan_en_change_time = -1.0e6;

  always @(scan_en) begin : scan_en_change
    if ($realtime > 0.0) begin
      a_scan_en_mode: assert (scan_mode === 1'b1)
        else $error("SCAN_EN_MODE: scan_en changed to %b at %0.3f ns with scan_mode %b", scan_en, $realtime, scan_mode);
      scan_en_change_time = $realtime;
    end
  end

  always @(posedge core_clk or posedge reg_clk) begin : scan_en_settle
    a_scan_en_func: assert (scan_mode === 1'b1 || scan_en === 1'b0)
      else $error("SCAN_EN_FUNC: scan_en is %b with scan_mode %b", scan_en, scan_mode);
    a_scan_en_settle: assert ($realtime - scan_en_change_time >= SCAN_EN_SETTLE_NS)
      else $error("SCAN_EN_SETTLE: clock edge at %0.3f ns, %0.3f ns after scan_en changed", $realtime, $realtime - scan_en_change_time);
  end

  // Register port rules

  always @(posedge reg_clk) begin : register_reset_edges
    if (!reg_rst_n) begin
      reg_reset_acted <= 1'b1;
      if (reg_reset_edges < 32'hFFFF) begin
        reg_reset_edges <= reg_reset_edges + 1;
      end
    end else begin
      reg_reset_edges <= 0;
    end
  end

  a_reg_reset_idle: assert property (@(posedge reg_clk) reg_reset_edges >= PORT_MASK_EDGES && !reg_rst_n |-> !reg_ack)
    else $error("REG_RESET_IDLE: reg_ack high %0d reg_clk edges after reg_rst_n fell", reg_reset_edges);

  a_reg_known: assert property (@(posedge reg_clk) reg_reset_acted |-> !$isunknown(reg_ack))
    else $error("REG_KNOWN: reg_ack is unknown after reset");

  a_reg_ack_after_req: assert property (@(posedge reg_clk) disable iff (!reg_rst_n) reg_ack && !$past(reg_ack) |-> reg_req)
    else $error("REG_ACK_AFTER_REQ: reg_ack rose with no request");

  a_reg_ack_held: assert property (@(posedge reg_clk) disable iff (!reg_rst_n || !rst_n) reg_ack && reg_req |=> reg_ack)
    else $error("REG_ACK_HELD: reg_ack fell while reg_req was still high");

  a_reg_ack_release: assert property (@(posedge reg_clk) disable iff (!reg_rst_n) !reg_ack && $past(reg_ack) |-> !$past(reg_req))
    else $error("REG_ACK_RELEASE: reg_ack fell before reg_req was lowered");

  a_reg_rdata_stable: assert property (@(posedge reg_clk) disable iff (!reg_rst_n) reg_ack && $past(reg_ack) |-> $stable(reg_rdata))
    else $error("REG_RDATA_STABLE: reg_rdata changed while reg_ack was high");

  // Resets of a segment
  // A reset is asserted a quarter period after the chosen core_clk edge and
  // held for its length in cycles of its own clock. Each reset item of a
  // segment runs in its own slot, a process that waits for its start flag.
  // Forked processes are avoided because Verilator mixes up the arguments of
  // tasks forked in a loop and fails to compile some forks under the sign-off
  // build options.

  localparam int RESET_SLOTS = 4;

  logic [7:0] slot_kind [RESET_SLOTS];
  int unsigned slot_length [RESET_SLOTS];
  int unsigned slot_delay [RESET_SLOTS];
  bit slot_start [RESET_SLOTS];
  int slots_used = 0;

  task automatic apply_reset(logic [7:0] kind, int unsigned length, int unsigned delay);
    bit core;
    bit register;
    real core_hold;
    real reg_hold;
    core = kind == ITEM_RESET_CORE || kind == ITEM_RESET_BOTH;
    register = kind == ITEM_RESET_REG || kind == ITEM_RESET_BOTH;
    core_hold = core ? real'(length) * core_period_ns : 0.0;
    reg_hold = register ? real'(length) * reg_period_ns : 0.0;
    if ((core && length < RESET_MIN_CYCLES) || (register && length < REG_RESET_MIN_CYCLES)) begin
      bench_error($sformatf("reset item %h of %0d cycles is shorter than the specification's minimum", kind, length));
    end

    repeat (delay + 1) @(posedge core_clk);
    #(core_period_ns / 4.0);
    if (verbose) begin
      $display("NOTE segment %0d: reset item %h of %0d cycles asserted at %0.3f ns", segment, kind, length, $realtime);
    end
    if (core) begin
      core_resets++;
      rst_n = 1'b0;
      rst_fall_time = $realtime;
      core_abandoned = 1'b1;
      core_flush = 1'b1;
    end
    if (register) begin
      reg_resets++;
      reg_rst_n = 1'b0;
      reg_abandoned = 1'b1;
      reg_flush = 1'b1;
    end

    // Release the shorter one first
    if (core && (!register || core_hold <= reg_hold)) begin
      #(core_hold);
      rst_n = 1'b1;
      rst_rise_time = $realtime;
      if (register) begin
        #(reg_hold - core_hold);
        reg_rst_n = 1'b1;
      end
    end else begin
      #(reg_hold);
      reg_rst_n = 1'b1;
      if (core) begin
        #(core_hold - reg_hold);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
      end
    end
    resets_active--;
  endtask

  for (genvar slot = 0; slot < RESET_SLOTS; slot++) begin : g_reset_slot
    initial begin
      slot_start[slot] = 1'b0;
      forever begin
        wait (slot_start[slot]);
        slot_start[slot] = 1'b0;
        apply_reset(slot_kind[slot], slot_length[slot], slot_delay[slot]);
      end
    end
  end

  // Segment control

  function automatic void open_segment_outputs();
    logic [7:0] tag;
    tag = segment[7:0];
    cmd_end = cmd_ptr;
    while (cmd_end < cmd_count && exp_cmd[cmd_end][159:152] == tag) begin
      cmd_end++;
    end
    q_end = q_ptr;
    while (q_end < q_count && exp_q[q_end][31:24] == tag) begin
      q_end++;
    end
    reg_end = reg_ptr;
    while (reg_end < reg_count && exp_reg[reg_end][47:40] == tag) begin
      reg_end++;
    end
    vec_end = vec_start;
    while (vec_end < vec_count && exp_vec[vec_end][31:24] == tag) begin
      vec_end++;
    end
  endfunction

  function automatic bit outputs_complete();
    for (int i = cmd_ptr; i < cmd_end; i++) begin
      if (!exp_cmd[i][144]) return 1'b0;
    end
    for (int i = q_ptr; i < q_end; i++) begin
      if (!exp_q[i][16]) return 1'b0;
    end
    for (int i = reg_ptr; i < reg_end; i++) begin
      if (!exp_reg[i][32]) return 1'b0;
    end
    for (int i = vec_start; i < vec_end; i++) begin
      if (!vec_matched[i] && !exp_vec[i][16]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void close_segment_outputs();
    cmd_ptr = cmd_end;
    q_ptr = q_end;
    reg_ptr = reg_end;
    vec_start = vec_end;
  endfunction

  function automatic bit ports_settled();
    for (int port = 0; port < 4; port++) begin
      if (released[port] != finished[port]) return 1'b0;
    end
    return master_state == MASTER_IDLE && !reg_req && !reg_ack;
  endfunction

  function automatic void release_item(int item);
    logic [7:0] kind;
    kind = stim[item][255:248];
    case (kind)
      ITEM_COMMAND, ITEM_QUEUE, ITEM_EVENT: begin
        int port;
        port = (kind == ITEM_COMMAND) ? PORT_CMD : (kind == ITEM_QUEUE) ? PORT_QUEUE : PORT_EVENT;
        released[port]++;
        if (core_abandoned) begin
          finished[port]++;
        end else if (port == PORT_CMD) begin
          cmd_items.push_back(item);
        end else if (port == PORT_QUEUE) begin
          queue_items.push_back(item);
        end else begin
          event_items.push_back(item);
        end
      end
      ITEM_REG_READ, ITEM_REG_WRITE: begin
        released[PORT_REG]++;
        if (reg_abandoned) begin
          finished[PORT_REG]++;
        end else begin
          reg_items.push_back(item);
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void report_pending(string where);
    $display("  waiting in %s: released %0d/%0d/%0d/%0d finished %0d/%0d/%0d/%0d, resets active %0d, master state %0d, reg_req %b reg_ack %b",
             where, released[0], released[1], released[2], released[3], finished[0], finished[1], finished[2], finished[3],
             resets_active, master_state, reg_req, reg_ack);
    for (int port = 0; port < 3; port++) begin
      if (source_state[port] != SOURCE_IDLE) begin
        $display("  port %0d offers item %0d (%h)", port, source_item[port], stim[source_item[port]]);
      end
    end
    for (int i = cmd_ptr; i < cmd_end; i++) begin
      if (!exp_cmd[i][144]) begin
        mismatch($sformatf("missing cmd_out %0d: %h (%s)", i, exp_cmd[i][CMD_OUT_W-1:0], command_fields(exp_cmd[i][CMD_OUT_W-1:0])));
      end
    end
    for (int i = q_ptr; i < q_end; i++) begin
      if (!exp_q[i][16]) mismatch($sformatf("missing q_resp %0d: %h", i, exp_q[i][15:0]));
    end
    for (int i = reg_ptr; i < reg_end; i++) begin
      if (!exp_reg[i][32]) mismatch($sformatf("missing register read data %0d: %h", i, exp_reg[i][31:0]));
    end
    for (int i = vec_start; i < vec_end; i++) begin
      if (!vec_matched[i] && !exp_vec[i][16]) begin
        mismatch($sformatf("missing vec message %0d: function %0d vector %0d", i, exp_vec[i][7:0], exp_vec[i][15:8]));
      end
    end
  endfunction

  function automatic void finish_run();
    if (run_over) begin
      return;
    end
    run_over = 1'b1;
    $display("SUMMARY case=%s segments=%0d items=%0d cmd_in=%0d cmd_out=%0d q_req=%0d q_resp=%0d evt=%0d vec=%0d",
             case_name, segment, stim_count, transfers[0], transfers[1], transfers[2], transfers[3], transfers[4], transfers[5]);
    $display("SUMMARY latency max %0d cycles, %0d commands held to the limit of %0d, %0d of %0d offered cycles accepted",
             latency_max, latency_checked, LATENCY_LIMIT, accepted_commands, offered_cycles);
    $display("SUMMARY %0d accesses checked behind a table access that reg_rst_n cut off", cut_access_checks);
    $display("SUMMARY %0d table accesses checked for order, %0d STATUS reads, %0d mask-set events, %0d releases of four tracked checked, %0d messages raised inside a mask window, %0d rst_n and %0d reg_rst_n resets",
             table_checks, status_checks, mask_sets, mask_release_checks, window_messages, core_resets, reg_resets);
    // A mask_window run that never reaches four tracked events fails, so the release rule cannot pass unchecked
    if (contains(case_name, "mask_window") && mask_release_checks == 0) begin
      bench_error("MASK_RELEASE was never checked after four tracked mask-set events");
    end
    if (contains(case_name, "reset_reg") && cut_access_checks == 0) begin
      bench_error("REG_RESET_ORDER was never checked after a table access cut off by reg_rst_n");
    end
    if (contains(case_name, "workload")) begin
      $display("FIGURE throughput_pct %0.2f", (offered_cycles == 0) ? 0.0 : 100.0 * real'(accepted_commands) / real'(offered_cycles));
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE traffic_start_ns %0.3f", traffic_start_time);
      $display("FIGURE traffic_end_ns %0.3f", traffic_end_time);
    end
    if (mismatches == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches %0d bench errors", mismatches, bench_errors);
    end
    $finish;
  endfunction

  task automatic watchdog_check(string where);
    if (resets_active == 0 && !idle_wait && cycle - last_progress > WATCHDOG_CYCLES) begin
      bench_error($sformatf("watchdog: no progress for %0d cycles", WATCHDOG_CYCLES));
      report_pending(where);
      finish_run();
      wait (!run_over);
    end
  endtask

  initial begin : controller
    int item;
    int last;
    logic [7:0] kind;

    wait (setup_done);
    load_case();
    if (bench_errors > 0) begin
      finish_run();
      wait (!run_over);
    end

    // Initial reset of both domains, reg_rst_n released by its own process
    repeat (INITIAL_RESET_CYCLES) @(posedge core_clk);
    #(core_period_ns / 4.0);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    wait (reg_rst_n);
    @(negedge core_clk);
    last_progress = cycle;

    item = 0;
    forever begin
      // Segment start
      last = item;
      while (last < stim_count && stim[last][255:248] != ITEM_BARRIER && stim[last][255:248] != ITEM_END) begin
        last++;
      end
      if (last >= stim_count) begin
        bench_error("stim.mem has no end item");
        finish_run();
        wait (!run_over);
      end
      core_abandoned = 1'b0;
      reg_abandoned = 1'b0;
      slots_used = 0;
      cmd_sink_mode = SINK_HIGH;
      q_sink_mode = SINK_HIGH;
      vec_sink_mode = SINK_HIGH;
      open_segment_outputs();
      if (verbose) begin
        $display("NOTE segment %0d: items %0d to %0d from %0.3f ns", segment, item, last, $realtime);
      end
      for (int i = item; i < last; i++) begin
        kind = stim[i][255:248];
        if (kind == ITEM_SINK) begin
          cmd_sink_mode = stim[i][7:0];
          q_sink_mode = stim[i][15:8];
          vec_sink_mode = stim[i][23:16];
        end else if (kind == ITEM_RESET_CORE || kind == ITEM_RESET_REG || kind == ITEM_RESET_BOTH) begin
          if (slots_used == RESET_SLOTS) begin
            bench_error($sformatf("segment holds more than %0d reset items", RESET_SLOTS));
          end else begin
            slot_kind[slots_used] = kind;
            slot_length[slots_used] = stim[i][31:0];
            slot_delay[slots_used] = stim[i][63:32];
            slot_start[slots_used] = 1'b1;
            slots_used++;
            resets_active++;
          end
        end else if (!(kind inside {ITEM_COMMAND, ITEM_QUEUE, ITEM_EVENT, ITEM_REG_READ, ITEM_REG_WRITE, ITEM_IDLE, ITEM_TEST_CONTROLS})) begin
          bench_error($sformatf("item %0d has the unknown kind %h", i, kind));
        end
      end

      // Items in file order; an idle item waits for every earlier transfer
      for (int i = item; i < last; i++) begin
        kind = stim[i][255:248];
        if (kind == ITEM_IDLE) begin
          while (!ports_settled_items()) begin
            @(negedge core_clk);
            watchdog_check("idle item");
          end
          idle_wait = 1'b1;
          repeat (stim[i][31:0]) @(negedge core_clk);
          idle_wait = 1'b0;
          last_progress = cycle;
        end else if (kind == ITEM_TEST_CONTROLS) begin
          // scan_mode rises before scan_en and falls after it
          @(negedge core_clk);
          if (stim[i][1]) begin
            scan_mode = 1'b1;
            scan_en = stim[i][0];
          end else begin
            scan_en = stim[i][0];
            scan_mode = 1'b0;
          end
        end else begin
          release_item(i);
        end
      end

      // Barrier
      while (!(ports_settled() && resets_active == 0 && outputs_complete())) begin
        @(negedge core_clk);
        watchdog_check("barrier");
      end
      close_segment_outputs();
      if (stim[last][255:248] == ITEM_END) begin
        break;
      end
      item = last + 1;
      segment++;
      last_progress = cycle;
    end

    // Stray outputs after the end
    repeat (TAIL_CYCLES) @(negedge core_clk);
    if (cmd_ptr != cmd_count || q_ptr != q_count || reg_ptr != reg_count || vec_start != vec_count) begin
      bench_error($sformatf("expected entries left unread: cmd %0d/%0d q %0d/%0d reg %0d/%0d vec %0d/%0d",
                            cmd_ptr, cmd_count, q_ptr, q_count, reg_ptr, reg_count, vec_start, vec_count));
    end
    finish_run();
  end

  function automatic bit ports_settled_items();
    for (int port = 0; port < 4; port++) begin
      if (released[port] != finished[port]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Run limit

  always @(posedge core_clk) begin : run_limit
    if (!run_over && cycle > RUN_LIMIT_CYCLES) begin
      bench_error($sformatf("run limit of %0d cycles reached", RUN_LIMIT_CYCLES));
      report_pending("run limit");
      finish_run();
    end
  end

endmodule
