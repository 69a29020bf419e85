// Directed tests of nsrm_top at its ports, one test per run (+test=NAME)
module nsrm_directed_tb;
  import nsrm_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Figures of the interface specification
  localparam int LATENCY_NOMINAL = 11;
  localparam int LATENCY_LIMIT = 14;
  localparam int SWEEP_MIN_CYCLES = 256;
  localparam int RESET_CYCLES = 24;
  localparam int REG_RESET_CYCLES = 12;
  localparam logic [31:0] ID_VALUE = {16'h4E53, 8'(SLICES), 8'(NSRM_VECTORS)};
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0001;

  // The handshake outputs must be masked by this many edges of their clock
  // after a reset pin falls.
  localparam int MASK_EDGES = 3;

  // Bench limits
  localparam int RUN_LIMIT_CYCLES = 40000;
  localparam int WAIT_LIMIT_CYCLES = 2000;
  localparam int REPORT_LIMIT = 8;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real core_period_ns = 1.0;
  real reg_period_ns = 4.0;
  real reg_phase_ns = 0.363;

  // Design ports
  logic [SCAN_CHAINS-1:0] scan_out;
  logic cmd_in_valid = 1'b0;
  logic cmd_in_ready;
  logic [CMD_IN_W-1:0] cmd_in_data = '0;
  logic cmd_out_valid;
  logic cmd_out_ready = 1'b1;
  logic [CMD_OUT_W-1:0] cmd_out_data;
  logic q_req_valid = 1'b0;
  logic q_req_ready;
  logic [Q_REQ_W-1:0] q_req_data = '0;
  logic q_resp_valid;
  logic q_resp_ready = 1'b1;
  logic [Q_RESP_W-1:0] q_resp_data;
  logic evt_valid = 1'b0;
  logic evt_ready;
  logic [EVT_W-1:0] evt_data = '0;
  logic vec_valid;
  logic vec_ready = 1'b1;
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in('0),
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

  // Results
  string test_name = "";
  int failures = 0;
  bit run_over = 1'b0;

  function automatic void fail(string text);
    failures++;
    $display("FAIL %s at %0.3f ns: %s", test_name, $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %s: %s", test_name, text);
  endfunction

  function automatic void finish_run();
    if (run_over) begin
      return;
    end
    run_over = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
    end
    $finish;
  endfunction

  // Port words

  function automatic logic [CMD_IN_W-1:0] command_word(int function_number, int nsid, logic [7:0] opcode,
                                                       logic [63:0] slba, logic [15:0] nlb, logic [15:0] tag, logic [15:0] sq);
    return {sq, tag, nlb, slba, opcode, 32'(nsid), 8'(function_number)};
  endfunction

  function automatic logic [Q_REQ_W-1:0] queue_word(logic [3:0] operation, int function_number, int queue, int vector,
                                                    bit interrupt_enable, int vector_count);
    return {4'h5, 8'(vector_count), interrupt_enable, 7'(vector), 16'(queue), 8'(function_number), operation};
  endfunction

  function automatic logic [EVT_W-1:0] event_word(logic [1:0] kind, int function_number, int index);
    return {6'b0, 16'(index), 8'(function_number), kind};
  endfunction

  function automatic logic [15:0] function_address(int function_number, int index);
    return 16'(32'h1000 + 16 * function_number + index);
  endfunction

  function automatic logic [15:0] attach_address(int function_number, int nsid);
    return 16'(32'h4000 + 16 * function_number + nsid - 1);
  endfunction

  function automatic logic [15:0] extent_address(int slice, int index);
    return 16'(32'h8000 + 1024 * slice + index);
  endfunction

  function automatic logic [31:0] attach_entry(int base, int size);
    return 32'(size) << 12 | 32'(base) << 2 | 32'd1;
  endfunction

  function automatic logic [31:0] extent_entry(logic [25:0] physical_extent);
    return {5'b0, 1'b1, physical_extent};
  endfunction

  function automatic string command_text(logic [CMD_OUT_W-1:0] data);
    return $sformatf("tag %h function %0d status %h physical LBA %h", data[15:0], data[23:16], data[71:64], data[113:72]);
  endfunction

  // Clocks

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      core_period_ns = 1.0;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : register_clock
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // Port log
  // Every transfer is logged with its core_clk cycle. A command's latency is
  // the cycle of its cmd_out transfer less the cycle of its cmd_in transfer.
  int unsigned cycle = 0;
  int unsigned commands_in = 0;
  int unsigned commands_out = 0;
  int unsigned accept_cycles [$];
  logic [15:0] accept_tags [$];
  logic [CMD_OUT_W-1:0] out_data [$];
  int unsigned out_accept [$];
  int unsigned out_cycles [$];
  int unsigned stall_cycles [$];
  logic [EVT_W-1:0] event_log [$];
  int unsigned event_cycles [$];
  logic [VEC_OUT_W-1:0] vec_log [$];
  int unsigned vec_cycles [$];
  int unsigned queue_requests = 0;
  int unsigned queue_responses = 0;
  logic [Q_RESP_W-1:0] last_response = '0;

  always @(posedge core_clk) begin : port_log
    int unsigned accept;
    logic [15:0] tag;
    cycle <= cycle + 1;
    if (!rst_n) begin
      accept_cycles.delete();
      accept_tags.delete();
    end else begin
      if (cmd_in_valid && cmd_in_ready) begin
        commands_in++;
        accept_cycles.push_back(cycle);
        accept_tags.push_back(cmd_in_data[143:128]);
      end
      if (cmd_in_valid && !cmd_in_ready) begin
        stall_cycles.push_back(cycle);
      end
      if (cmd_out_valid && cmd_out_ready) begin
        commands_out++;
        accept = cycle;
        if (accept_cycles.size() == 0) begin
          fail($sformatf("cmd_out transfer with no command inside: %s", command_text(cmd_out_data)));
        end else begin
          accept = accept_cycles.pop_front();
          tag = accept_tags.pop_front();
          if (cmd_out_data[15:0] != tag) begin
            fail($sformatf("cmd_out left out of order: expected tag %h, seen %s", tag, command_text(cmd_out_data)));
          end
        end
        out_data.push_back(cmd_out_data);
        out_accept.push_back(accept);
        out_cycles.push_back(cycle);
      end
      if (evt_valid && evt_ready) begin
        event_log.push_back(evt_data);
        event_cycles.push_back(cycle);
      end
      if (vec_valid && vec_ready) begin
        vec_log.push_back(vec_data);
        vec_cycles.push_back(cycle);
      end
      if (q_req_valid && q_req_ready) begin
        queue_requests++;
      end
      if (q_resp_valid && q_resp_ready) begin
        queue_responses++;
        last_response = q_resp_data;
      end
    end
  end

  always @(posedge core_clk) begin : run_limit
    if (cycle > RUN_LIMIT_CYCLES) begin
      fail($sformatf("run limit of %0d cycles reached", RUN_LIMIT_CYCLES));
      finish_run();
    end
  end

  // Command source
  // The feeder tops the queue up from its templates, putting the running
  // count in the tag, so that a stream has a command on offer in every cycle.
  logic [CMD_IN_W-1:0] command_queue [$];
  logic [CMD_IN_W-1:0] feed_templates [$];
  bit feed_on = 1'b0;
  int unsigned feed_count = 0;
  bit command_flush = 1'b0;

  always @(posedge core_clk) begin : command_source
    if (command_flush) begin
      command_queue.delete();
      cmd_in_valid <= 1'b0;
      command_flush = 1'b0;
    end else if (!cmd_in_valid || cmd_in_ready) begin
      if (command_queue.size() > 0) begin
        cmd_in_valid <= 1'b1;
        cmd_in_data <= command_queue.pop_front();
      end else begin
        cmd_in_valid <= 1'b0;
      end
    end
  end

  always @(negedge core_clk) begin : command_feeder
    logic [CMD_IN_W-1:0] word;
    while (feed_on && command_queue.size() < 4) begin
      word = feed_templates[feed_count % feed_templates.size()];
      word[143:128] = 16'(feed_count);
      command_queue.push_back(word);
      feed_count++;
    end
  end

  // Event source
  // An item's gap is the number of idle cycles between the transfer of the
  // item before it and its own offer, so items with gaps g1, g2 transfer in
  // cycles t, t + 1 + g1 and so on while evt_ready stays high.
  logic [EVT_W-1:0] event_queue [$];
  int event_gaps [$];
  bit event_flush = 1'b0;
  bit event_busy = 1'b0;
  int event_wait = 0;
  logic [EVT_W-1:0] event_item = '0;

  always @(posedge core_clk) begin : event_source
    if (event_flush) begin
      event_queue.delete();
      event_gaps.delete();
      event_busy = 1'b0;
      event_flush = 1'b0;
      evt_valid <= 1'b0;
    end else begin
      if (evt_valid && evt_ready) begin
        event_busy = 1'b0;
      end
      if (!event_busy && event_queue.size() > 0) begin
        event_item = event_queue.pop_front();
        event_wait = event_gaps.pop_front();
        event_busy = 1'b1;
      end
      if (event_busy && event_wait == 0) begin
        evt_valid <= 1'b1;
        evt_data <= event_item;
      end else begin
        evt_valid <= 1'b0;
        if (event_busy) begin
          event_wait--;
        end
      end
    end
  end

  // Waits
  // The test thread drives and samples at falling core_clk edges. Verilator
  // runs a task resumed by a rising edge in another region than the clocked
  // logic, so an input changed there can reach the design and the log in
  // different cycles.

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_commands_out(int unsigned target, string what);
    int waited = 0;
    while (commands_out < target && waited < WAIT_LIMIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (commands_out < target) begin
      fail($sformatf("%s: %0d of %0d commands out after %0d cycles", what, commands_out, target, waited));
    end
  endtask

  task automatic wait_events(int target, string what);
    int waited = 0;
    while (event_log.size() < target && waited < WAIT_LIMIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (event_log.size() < target) begin
      fail($sformatf("%s: event not taken after %0d cycles", what, waited));
    end
  endtask

  task automatic send_event(logic [EVT_W-1:0] data, int gap);
    event_queue.push_back(data);
    event_gaps.push_back(gap);
  endtask

  task automatic event_and_wait(logic [EVT_W-1:0] data, string what);
    int target;
    target = event_log.size() + 1;
    send_event(data, 0);
    wait_events(target, what);
  endtask

  task automatic set_sinks(logic command, logic queue, logic vector);
    @(negedge core_clk);
    cmd_out_ready = command;
    q_resp_ready = queue;
    vec_ready = vector;
  endtask

  // Queue requests

  task automatic queue_send(logic [Q_REQ_W-1:0] data);
    int waited = 0;
    int unsigned target;
    @(negedge core_clk);
    target = queue_requests + 1;
    q_req_valid = 1'b1;
    q_req_data = data;
    while (queue_requests < target && waited < WAIT_LIMIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    q_req_valid = 1'b0;
    if (queue_requests < target) begin
      fail($sformatf("queue request %h not taken", data));
    end
  endtask

  task automatic queue_request(logic [Q_REQ_W-1:0] data, string what);
    int waited = 0;
    int unsigned target;
    target = queue_responses + 1;
    queue_send(data);
    while (queue_responses < target && waited < WAIT_LIMIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (queue_responses < target) begin
      fail($sformatf("%s: no response", what));
    end else if (last_response[3:0] != QST_OK) begin
      fail($sformatf("%s: response status %h, expected 0", what, last_response[3:0]));
    end
  endtask

  // Register port
  // The master works on falling reg_clk edges. The count of commands accepted
  // when it raises reg_req and the count of commands out when reg_ack rises
  // are kept for the order checks.
  int unsigned request_inputs = 0;
  int unsigned request_cycle = 0;
  int unsigned ack_outputs = 0;
  int unsigned ack_cycle = 0;
  int unsigned ack_count = 0;

  always @(posedge reg_ack) begin : ack_rise
    ack_outputs = commands_out;
    ack_cycle = cycle;
    ack_count++;
  end

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    read_data = '0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    request_inputs = commands_in;
    request_cycle = cycle;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < WAIT_LIMIT_CYCLES);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for the access to %h after %0d reg_clk cycles", address, waited));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack && waited < WAIT_LIMIT_CYCLES);
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic wait_initialized();
    logic [31:0] status;
    status = '0;
    for (int i = 0; i < 50 && !status[0]; i++) begin
      register_read(STATUS_ADDRESS, status);
    end
    if (!status[0]) begin
      fail("STATUS[0] still 0 after the initialization sweep");
    end
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(core_period_ns / 4.0);
    rst_n = 1'b1;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(reg_period_ns / 4.0);
    reg_rst_n = 1'b1;
    wait_initialized();
  endtask

  // token_order
  // Nineteen or so reads fill the completion buffer, cmd_out and the skid
  // buffer while cmd_out_ready is low. A write to their extent entry must not
  // reach any of them, and its acknowledge must wait for all of them.

  task automatic test_token_order();
    localparam int FUNCTION_NUMBER = 120;
    localparam int BASE = 'h212;
    localparam logic [25:0] NEW_EXTENT = 26'h2AAAAAA;
    int slice;
    int unsigned first_out;
    int unsigned first_in;
    int unsigned before_request;
    int unsigned last_accept;
    int unsigned acks_before;
    int unsigned late_accept;
    logic [41:0] old_lba;
    logic [41:0] new_lba;
    logic [41:0] seen_lba;
    logic [CMD_OUT_W-1:0] data;
    logic [CMD_IN_W-1:0] late_command;

    slice = FUNCTION_NUMBER / SLICE_FUNCTIONS;
    old_lba = {26'h312, 16'h1234};
    new_lba = {NEW_EXTENT, 16'h1234};

    // Namespace, extents and SQ
    register_write(attach_address(FUNCTION_NUMBER, 1), attach_entry(BASE, 4));
    for (int i = 0; i < 4; i++) begin
      register_write(extent_address(slice, BASE + i), extent_entry(26'h312 + 26'(i)));
    end
    queue_request(queue_word(QOP_SQ_CREATE, FUNCTION_NUMBER, 0, 0, 1'b0, 0), "SQ 0 create");

    // Fill every buffer
    set_sinks(1'b0, 1'b1, 1'b1);
    first_out = commands_out;
    first_in = commands_in;
    feed_templates.delete();
    feed_templates.push_back(command_word(FUNCTION_NUMBER, 1, 8'h02, 64'h1234, 16'd0, 16'd0, 16'd0));
    feed_count = 0;
    feed_on = 1'b1;
    last_accept = cycle;
    before_request = 0;
    while (cycle - last_accept < 100) begin
      @(negedge core_clk);
      if (commands_in != first_in + before_request) begin
        before_request = commands_in - first_in;
        last_accept = cycle;
      end
    end
    @(negedge core_clk);
    feed_on = 1'b0;
    command_queue.delete();
    note($sformatf("%0d commands accepted with cmd_out_ready low, the next one stays on offer", before_request));
    if (!cmd_in_valid) begin
      fail("no command left on offer after cmd_in_ready fell");
    end
    wait_cycles(300);

    // Table write behind the waiting commands
    // cmd_out_ready then lets out all but the last two of them and falls
    // again. Those two sit in the skid buffer, so an access that overtook
    // them would be acknowledged while they still wait.
    acks_before = ack_count;
    fork
      register_write(extent_address(slice, BASE), extent_entry(NEW_EXTENT));
      begin
        wait_cycles(300);
        if (ack_count != acks_before) begin
          fail($sformatf("extent write acknowledged in cycle %0d with cmd_out_ready low and %0d commands waiting",
                         ack_cycle, before_request - (ack_outputs - first_out)));
        end
        set_sinks(1'b1, 1'b1, 1'b1);
        while (commands_out - first_out < before_request - 2) begin
          @(negedge core_clk);
        end
        cmd_out_ready = 1'b0;
        wait_cycles(300);
        cmd_out_ready = 1'b1;
      end
    join
    if (request_inputs != first_in + before_request) begin
      fail($sformatf("%0d commands accepted before the write request, expected %0d", request_inputs - first_in, before_request));
    end
    if (ack_outputs - first_out < before_request) begin
      fail($sformatf("extent write acknowledged in cycle %0d with %0d of the %0d commands accepted before it out",
                     ack_cycle, ack_outputs - first_out, before_request));
    end

    // A command after the acknowledge
    wait_cycles(20);
    late_command = command_word(FUNCTION_NUMBER, 1, 8'h02, 64'h1234, 16'd0, 16'hBEEF, 16'd0);
    command_queue.push_back(late_command);
    wait_commands_out(first_out + before_request + 2, "commands after the write");
    wait_cycles(20);

    // Translations
    for (int unsigned i = 0; i < before_request + 2 && first_out + i < out_data.size(); i++) begin
      data = out_data[first_out + i];
      seen_lba = data[113:72];
      if (data[71:64] != 8'h00) begin
        fail($sformatf("command %0d left with status %h: %s", i + 1, data[71:64], command_text(data)));
      end else if (i < before_request && seen_lba != old_lba) begin
        fail($sformatf("command %0d, accepted in cycle %0d before the write request, left in cycle %0d with physical LBA %h, expected the old entry's %h",
                       i + 1, out_accept[first_out + i], out_cycles[first_out + i], seen_lba, old_lba));
      end else if (i >= before_request && out_accept[first_out + i] > ack_cycle && seen_lba != new_lba) begin
        fail($sformatf("command %0d, accepted in cycle %0d after the write was acknowledged, left with physical LBA %h, expected the new entry's %h",
                       i + 1, out_accept[first_out + i], seen_lba, new_lba));
      end else if (i >= before_request && seen_lba != old_lba && seen_lba != new_lba) begin
        fail($sformatf("command %0d left with physical LBA %h, neither %h nor %h", i + 1, seen_lba, old_lba, new_lba));
      end
    end
    late_accept = out_accept[out_accept.size() - 1];
    if (late_accept <= ack_cycle) begin
      fail($sformatf("the command sent after the acknowledge was accepted in cycle %0d, not after cycle %0d", late_accept, ack_cycle));
    end
    note($sformatf("write requested in cycle %0d and acknowledged in cycle %0d after %0d of %0d earlier commands left",
                   request_cycle, ack_cycle, ack_outputs - first_out, before_request));
  endtask

  // token_slots
  // A command stream over eight functions, one in each slice, with ten
  // extent reads 200 cycles apart and then 3,000 quiet cycles.

  localparam int SLOT_ACCESSES = 10;
  localparam int SLOT_SPACING = 200;
  localparam int SLOT_QUIET = 3000;
  localparam int SLOT_SETTLED = 1000;

  task automatic test_token_slots();
    int function_number;
    int base;
    int unsigned first_out;
    int unsigned stream_start;
    int unsigned quiet_start;
    int unsigned quiet_end;
    int unsigned access_cycles [SLOT_ACCESSES + 1];
    int unsigned stalls;
    int unsigned offered;
    int unsigned latency;
    int unsigned latency_max;
    int unsigned quiet_max;
    int unsigned over_limit;
    int unsigned off_nominal;
    int unsigned mistranslated;
    logic [31:0] read_data;
    logic [CMD_OUT_W-1:0] data;
    logic [2:0] slice;

    // One namespace and one extent a slice
    for (int s = 0; s < SLICES; s++) begin
      function_number = SLICE_FUNCTIONS * s + 5;
      base = 'h40 + 3 * s;
      register_write(attach_address(function_number, 1), attach_entry(base, 1));
      register_write(extent_address(s, base), extent_entry(26'h1000 + 26'(s)));
      queue_request(queue_word(QOP_SQ_CREATE, function_number, 0, 0, 1'b0, 0), $sformatf("SQ 0 create of function %0d", function_number));
    end

    // Stream
    set_sinks(1'b1, 1'b1, 1'b1);
    first_out = commands_out;
    feed_templates.delete();
    for (int s = 0; s < SLICES; s++) begin
      feed_templates.push_back(command_word(SLICE_FUNCTIONS * s + 5, 1, 8'h02, 64'h2468 + 64'(s), 16'd7, 16'd0, 16'd0));
    end
    feed_count = 0;
    feed_on = 1'b1;
    while (out_data.size() == first_out) begin
      @(negedge core_clk);
    end
    stream_start = cycle;
    wait_cycles(300);

    // Ten reads of one extent entry
    for (int i = 0; i < SLOT_ACCESSES; i++) begin
      register_read(extent_address(0, 'h40), read_data);
      access_cycles[i] = request_cycle;
      if (read_data != extent_entry(26'h1000)) begin
        fail($sformatf("extent read %0d returned %h, expected %h", i, read_data, extent_entry(26'h1000)));
      end
      while (cycle < access_cycles[i] + SLOT_SPACING) begin
        @(negedge core_clk);
      end
    end
    quiet_start = cycle;
    wait_cycles(SLOT_QUIET);
    quiet_end = cycle;
    access_cycles[SLOT_ACCESSES] = quiet_end;
    @(negedge core_clk);
    feed_on = 1'b0;
    command_queue.delete();
    while (cmd_in_valid) begin
      @(negedge core_clk);
    end
    wait_commands_out(commands_in, "stream drain");

    // Latency
    latency_max = 0;
    quiet_max = 0;
    over_limit = 0;
    off_nominal = 0;
    mistranslated = 0;
    for (int i = first_out; i < out_data.size(); i++) begin
      data = out_data[i];
      latency = out_cycles[i] - out_accept[i];
      slice = 3'(data[23:16] / SLICE_FUNCTIONS);
      if (data[71:64] != 8'h00 || data[113:72] != {26'h1000 + 26'(slice), 16'h2468 + 16'(slice)}) begin
        mistranslated++;
        if (mistranslated <= REPORT_LIMIT) begin
          fail($sformatf("command left as %s, expected status 0 and physical LBA %h", command_text(data), {26'h1000 + 26'(slice), 16'h2468 + 16'(slice)}));
        end
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        over_limit++;
        if (over_limit <= REPORT_LIMIT) begin
          fail($sformatf("command tag %h accepted in cycle %0d left in cycle %0d, latency %0d above the limit of %0d",
                         data[15:0], out_accept[i], out_cycles[i], latency, LATENCY_LIMIT));
        end
      end
      if (out_accept[i] >= quiet_end - SLOT_SETTLED && out_accept[i] < quiet_end) begin
        if (latency > quiet_max) begin
          quiet_max = latency;
        end
        if (latency != LATENCY_NOMINAL) begin
          off_nominal++;
          if (off_nominal <= REPORT_LIMIT) begin
            fail($sformatf("command tag %h accepted in cycle %0d, %0d cycles into the quiet stream, left with latency %0d, expected %0d",
                           data[15:0], out_accept[i], out_accept[i] - quiet_start, latency, LATENCY_NOMINAL));
          end
        end
      end
    end
    if (over_limit > REPORT_LIMIT || off_nominal > REPORT_LIMIT || mistranslated > REPORT_LIMIT) begin
      fail($sformatf("in all %0d commands above the latency limit, %0d settled commands off the nominal latency, %0d mistranslated",
                     over_limit, off_nominal, mistranslated));
    end
    note($sformatf("latency at most %0d, at most %0d over the last %0d quiet cycles", latency_max, quiet_max, SLOT_SETTLED));

    // Slots lost to the accesses
    stalls = 0;
    offered = 0;
    foreach (stall_cycles[i]) begin
      if (stall_cycles[i] >= stream_start && stall_cycles[i] < access_cycles[0]) begin
        stalls++;
      end
      if (stall_cycles[i] >= stream_start && stall_cycles[i] < quiet_end) begin
        offered++;
      end
    end
    foreach (out_accept[i]) begin
      if (out_accept[i] >= stream_start && out_accept[i] < quiet_end) begin
        offered++;
      end
    end
    if (offered != quiet_end - stream_start) begin
      fail($sformatf("a command was offered in %0d of the %0d cycles of the stream", offered, quiet_end - stream_start));
    end
    if (stalls != 0) begin
      fail($sformatf("cmd_in_ready low in %0d cycles of the stream before the first register access", stalls));
    end
    for (int a = 0; a < SLOT_ACCESSES; a++) begin
      stalls = 0;
      foreach (stall_cycles[i]) begin
        if (stall_cycles[i] >= access_cycles[a] && stall_cycles[i] < access_cycles[a + 1]) begin
          stalls++;
        end
      end
      if (stalls > 1) begin
        fail($sformatf("register access %0d, requested in cycle %0d, cost %0d cycles of cmd_in_ready low before cycle %0d, expected at most 1",
                       a, access_cycles[a], stalls, access_cycles[a + 1]));
      end
    end
  endtask

  // mask_merge
  // Vector 0 of function 73 is masked and pending. A completion on it while
  // it is still masked must merge into the message that the unmask sends,
  // also when a message of vector 1 of the same function is on its way.

  localparam int MERGE_ROUNDS = 7;
  localparam int MERGE_FUNCTION = 73;

  task automatic test_mask_merge();
    // Cycle of the completion on CQ 0 and of the unmask, after the completion on CQ 1
    int completion_offsets [MERGE_ROUNDS] = '{3, 2, 1, 3, 4, 2, 5};
    int unmask_offsets [MERGE_ROUNDS] = '{4, 4, 4, 5, 5, 3, 6};
    int first_event;
    int first_vec;
    int vector_messages [2];
    int unsigned pattern_cycle;
    logic [31:0] pending;

    queue_request(queue_word(QOP_VEC_ALLOC, MERGE_FUNCTION, 0, 0, 1'b0, 2), "allocate two vectors");
    queue_request(queue_word(QOP_CQ_CREATE, MERGE_FUNCTION, 0, 0, 1'b1, 0), "CQ 0 create on vector 0");
    queue_request(queue_word(QOP_CQ_CREATE, MERGE_FUNCTION, 1, 1, 1'b1, 0), "CQ 1 create on vector 1");
    event_and_wait(event_word(EVT_MASK_CLEAR, MERGE_FUNCTION, 1), "unmask of vector 1");
    set_sinks(1'b1, 1'b1, 1'b1);

    for (int round = 0; round < MERGE_ROUNDS; round++) begin
      // Vector 0 masked and pending
      first_vec = vec_log.size();
      if (round > 0) begin
        event_and_wait(event_word(EVT_MASK_SET, MERGE_FUNCTION, 0), "mask of vector 0");
        wait_cycles(20);
      end
      event_and_wait(event_word(EVT_COMPLETION, MERGE_FUNCTION, 0), "completion on CQ 0");
      wait_cycles(100);
      register_read(function_address(MERGE_FUNCTION, 14), pending);
      if (!pending[0]) begin
        fail($sformatf("round %0d: pending bits %h after a completion on masked vector 0, expected bit 0 set", round, pending));
      end
      for (int i = first_vec; i < vec_log.size(); i++) begin
        if (vec_log[i][7:0] == 8'(MERGE_FUNCTION) && vec_log[i][15:8] == 8'd0) begin
          fail($sformatf("round %0d: message for masked vector 0 in cycle %0d", round, vec_cycles[i]));
        end
      end

      // Completions on both vectors and the unmask
      first_event = event_log.size();
      first_vec = vec_log.size();
      send_event(event_word(EVT_COMPLETION, MERGE_FUNCTION, 1), 0);
      send_event(event_word(EVT_COMPLETION, MERGE_FUNCTION, 0), completion_offsets[round] - 1);
      send_event(event_word(EVT_MASK_CLEAR, MERGE_FUNCTION, 0), unmask_offsets[round] - completion_offsets[round] - 1);
      wait_events(first_event + 3, "completions and unmask");
      wait_cycles(400);
      pattern_cycle = event_cycles[first_event];
      if (event_cycles[first_event + 1] != pattern_cycle + completion_offsets[round]
          || event_cycles[first_event + 2] != pattern_cycle + unmask_offsets[round]) begin
        fail($sformatf("round %0d: events taken in cycles T, T+%0d, T+%0d, planned T, T+%0d, T+%0d", round,
                       event_cycles[first_event + 1] - pattern_cycle, event_cycles[first_event + 2] - pattern_cycle,
                       completion_offsets[round], unmask_offsets[round]));
      end

      // One message a vector
      vector_messages = '{0, 0};
      for (int i = first_vec; i < vec_log.size(); i++) begin
        if (vec_log[i][7:0] != 8'(MERGE_FUNCTION) || vec_log[i][15:8] > 8'd1) begin
          fail($sformatf("round %0d: message for function %0d vector %0d", round, vec_log[i][7:0], vec_log[i][15:8]));
        end else begin
          vector_messages[vec_log[i][8]]++;
          if (vec_log[i][8] == 1'b0 && vec_cycles[i] <= event_cycles[first_event + 2]) begin
            fail($sformatf("round %0d: message for vector 0 in cycle T+%0d, before its unmask in T+%0d",
                           round, vec_cycles[i] - pattern_cycle, unmask_offsets[round]));
          end
        end
      end
      if (vector_messages[0] != 1 || vector_messages[1] != 1) begin
        fail($sformatf("round %0d (CQ 1 completion in T, CQ 0 completion in T+%0d, unmask of vector 0 in T+%0d): %0d messages for vector 0 and %0d for vector 1, expected 1 and 1",
                       round, completion_offsets[round], unmask_offsets[round], vector_messages[0], vector_messages[1]));
      end
      for (int i = first_vec; i < vec_log.size(); i++) begin
        note($sformatf("round %0d: message for vector %0d in cycle T+%0d", round, vec_log[i][15:8], vec_cycles[i] - pattern_cycle));
      end
    end
  endtask

  // reset_edges
  // Each reset pin falls between two edges of its clock while the port
  // outputs are high. They may change only on the next edge, must be low
  // after MASK_EDGES edges, and stay low through the reset and the sweep.

  function automatic logic [5:0] core_controls();
    return {cmd_in_ready, cmd_out_valid, q_req_ready, q_resp_valid, evt_ready, vec_valid};
  endfunction

  function automatic logic [CMD_OUT_W+Q_RESP_W+VEC_OUT_W-1:0] core_buses();
    return {cmd_out_data, q_resp_data, vec_data};
  endfunction

  function automatic string controls_text(logic [5:0] controls);
    return $sformatf("cmd_in_ready %b cmd_out_valid %b q_req_ready %b q_resp_valid %b evt_ready %b vec_valid %b",
                     controls[5], controls[4], controls[3], controls[2], controls[1], controls[0]);
  endfunction

  // Every handshake output but q_req_ready, which is low while a response waits
  task automatic raise_core_outputs();
    localparam int FUNCTION_NUMBER = 9;
    int waited;
    int unsigned target;

    set_sinks(1'b1, 1'b1, 1'b1);
    queue_request(queue_word(QOP_VEC_ALLOC, FUNCTION_NUMBER, 0, 0, 1'b0, 1), "allocate a vector");
    queue_request(queue_word(QOP_CQ_CREATE, FUNCTION_NUMBER, 0, 0, 1'b1, 0), "CQ 0 create on vector 0");
    event_and_wait(event_word(EVT_MASK_CLEAR, FUNCTION_NUMBER, 0), "unmask of vector 0");

    set_sinks(1'b0, 1'b0, 1'b0);
    event_and_wait(event_word(EVT_COMPLETION, FUNCTION_NUMBER, 0), "completion on CQ 0");
    target = commands_in + 3;
    for (int i = 0; i < 3; i++) begin
      command_queue.push_back(command_word(0, 1, 8'h02, 64'h0, 16'd0, 16'(i), 16'd0));
    end
    queue_send(queue_word(QOP_SQ_CREATE, FUNCTION_NUMBER, 1, 0, 1'b0, 0));
    waited = 0;
    while (!(vec_valid && cmd_out_valid && q_resp_valid && commands_in == target) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    wait_cycles(20);
    if (core_controls() != 6'b110111) begin
      fail($sformatf("setup: %s, expected all high but q_req_ready", controls_text(core_controls())));
    end
  endtask

  // The pin falls lead_ns before a rising edge of its clock
  task automatic core_reset_round(string label, real lead_ns);
    logic [5:0] controls_before;
    logic [5:0] controls;
    logic [CMD_OUT_W+Q_RESP_W+VEC_OUT_W-1:0] buses_before;
    realtime next_edge;
    int unsigned high_edges;

    raise_core_outputs();

    // Pin falls between edges
    @(posedge core_clk);
    next_edge = $realtime + core_period_ns;
    #(core_period_ns - lead_ns - 0.010);
    controls_before = core_controls();
    buses_before = core_buses();
    #0.010;
    rst_n = 1'b0;
    #0.010;
    if (core_controls() !== controls_before || core_buses() !== buses_before) begin
      fail($sformatf("rst_n fell %s, %0.3f ns before a rising core_clk edge: 10 ps later %s, before the fall %s",
                     label, lead_ns, controls_text(core_controls()), controls_text(controls_before)));
    end
    #(next_edge - $realtime - 0.005);
    if (core_controls() !== controls_before || core_buses() !== buses_before) begin
      fail($sformatf("rst_n fell %s: 5 ps before the next rising core_clk edge %s, before the fall %s",
                     label, controls_text(core_controls()), controls_text(controls_before)));
    end

    // Low from edge MASK_EDGES on, with every sink ready and every source offering
    high_edges = 0;
    for (int edge_number = 1; edge_number <= RESET_CYCLES + SWEEP_MIN_CYCLES - 6; edge_number++) begin
      @(posedge core_clk);
      if (edge_number == RESET_CYCLES) begin
        #(core_period_ns / 4.0);
        rst_n = 1'b1;
      end
      @(negedge core_clk);
      controls = core_controls();
      if (edge_number >= MASK_EDGES && controls != '0) begin
        high_edges++;
        if (high_edges <= REPORT_LIMIT) begin
          fail($sformatf("rst_n fell %s: after rising core_clk edge %0d from the fall (rst_n %b) %s, expected all low",
                         label, edge_number, rst_n, controls_text(controls)));
        end
      end
      if (edge_number == MASK_EDGES) begin
        cmd_out_ready = 1'b1;
        q_resp_ready = 1'b1;
        vec_ready = 1'b1;
        q_req_valid = 1'b1;
        q_req_data = queue_word(QOP_SQ_CREATE, 9, 2, 0, 1'b0, 0);
        command_queue.push_back(command_word(0, 1, 8'h02, 64'h0, 16'd0, 16'h00FF, 16'd0));
        send_event(event_word(EVT_COMPLETION, 9, 0), 0);
      end
    end
    if (high_edges > REPORT_LIMIT) begin
      fail($sformatf("rst_n fell %s: outputs high after %0d edges in all", label, high_edges));
    end

    // Sources in reset drop what they offered
    command_flush = 1'b1;
    event_flush = 1'b1;
    q_req_valid = 1'b0;
    wait_initialized();
  endtask

  task automatic register_reset_round(string label, real lead_ns);
    logic [32:0] port_before;
    logic [32:0] port;
    logic [31:0] read_data;
    realtime next_edge;
    int waited;

    // Read held on reg_ack
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ID_ADDRESS;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < WAIT_LIMIT_CYCLES);
    if (!reg_ack || reg_rdata != ID_VALUE) begin
      fail($sformatf("setup: ID read gave reg_ack %b data %h, expected 1 and %h", reg_ack, reg_rdata, ID_VALUE));
    end

    // Pin falls between edges
    @(posedge reg_clk);
    next_edge = $realtime + reg_period_ns;
    #(reg_period_ns - lead_ns - 0.010);
    port_before = {reg_ack, reg_rdata};
    #0.010;
    reg_rst_n = 1'b0;
    #0.010;
    port = {reg_ack, reg_rdata};
    if (port !== port_before) begin
      fail($sformatf("reg_rst_n fell %s, %0.3f ns before a rising reg_clk edge: 10 ps later reg_ack %b reg_rdata %h, before the fall %b %h",
                     label, lead_ns, port[32], port[31:0], port_before[32], port_before[31:0]));
    end
    #(next_edge - $realtime - 0.005);
    port = {reg_ack, reg_rdata};
    if (port !== port_before) begin
      fail($sformatf("reg_rst_n fell %s: 5 ps before the next rising reg_clk edge reg_ack %b reg_rdata %h, before the fall %b %h",
                     label, port[32], port[31:0], port_before[32], port_before[31:0]));
    end

    // The request stays up past MASK_EDGES, so only the reset can lower reg_ack
    for (int edge_number = 1; edge_number <= REG_RESET_CYCLES + 8; edge_number++) begin
      @(posedge reg_clk);
      if (edge_number == REG_RESET_CYCLES) begin
        #(reg_period_ns / 4.0);
        reg_rst_n = 1'b1;
      end
      @(negedge reg_clk);
      if (edge_number >= MASK_EDGES && reg_ack !== 1'b0) begin
        fail($sformatf("reg_rst_n fell %s: reg_ack %b after rising reg_clk edge %0d from the fall (reg_rst_n %b), expected 0",
                       label, reg_ack, edge_number, reg_rst_n));
      end
      if (edge_number == MASK_EDGES + 1) begin
        reg_req = 1'b0;
      end
    end

    register_read(ID_ADDRESS, read_data);
    if (read_data != ID_VALUE) begin
      fail($sformatf("ID read after reg_rst_n %s returned %h, expected %h", label, read_data, ID_VALUE));
    end
  endtask

  task automatic test_reset_edges();
    core_reset_round("50 ps before an edge", 0.050);
    core_reset_round("in mid-cycle", 0.6 * core_period_ns);
    register_reset_round("50 ps before an edge", 0.050);
    register_reset_round("in mid-cycle", 0.45 * reg_period_ns);
  endtask

  // Run

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    initial_reset();
    case (test_name)
      "token_order": test_token_order();
      "token_slots": test_token_slots();
      "mask_merge": test_mask_merge();
      "reset_edges": test_reset_edges();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    note($sformatf("ended in cycle %0d", cycle));
    finish_run();
  end

endmodule
