// Shared widths, field positions and codes of the namespace and interrupt resource manager
package nsrm_pkg;

  // Sizing
  localparam int NSRM_VECTORS = 32;
  localparam int SLICES = 8;
  localparam int SLICE_FUNCTIONS = 16;
  localparam int QUEUES = 64;
  localparam int VEC_W = 6;
  localparam int EXTENT_INDEX_W = 10;
  localparam int PHYS_EXTENT_W = 26;
  localparam int CODEWORD_W = 34;

  // Fixed latencies and credits between the levels
  localparam int SLICE_LATENCY = 5;
  localparam int EVENT_RESPONSE_LATENCY = 3;
  localparam int SLICE_IRQ_CREDITS = 2;
  localparam int INIT_CYCLES = 256;

  // Scan chains: top own core_clk chains, then the reg_clk chain, then four a slice
  localparam int TOP_CORE_CHAINS = 4;
  localparam int TOP_CHAINS = TOP_CORE_CHAINS + 1;
  localparam int SLICE_CHAINS = 4;
  localparam int SCAN_CHAINS = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // Top port widths
  localparam int CMD_IN_W = 160;
  localparam int CMD_OUT_W = 144;
  localparam int Q_REQ_W = 48;
  localparam int Q_RESP_W = 16;
  localparam int EVT_W = 32;
  localparam int VEC_OUT_W = 24;

  // Command status codes
  localparam logic [3:0] ST_OK = 4'h0;
  localparam logic [3:0] ST_BAD_FUNCTION = 4'h1;
  localparam logic [3:0] ST_BAD_SQ = 4'h2;
  localparam logic [3:0] ST_BAD_NAMESPACE = 4'h3;
  localparam logic [3:0] ST_LBA_RANGE = 4'h4;
  localparam logic [3:0] ST_INDEX_RANGE = 4'h5;
  localparam logic [3:0] ST_WRITE_PROTECT = 4'h6;
  localparam logic [3:0] ST_EXTENT_INVALID = 4'h7;
  localparam logic [3:0] ST_UNCORRECTABLE = 4'h8;

  // Queue and vector request operations
  localparam logic [3:0] QOP_SQ_CREATE = 4'h0;
  localparam logic [3:0] QOP_SQ_DELETE = 4'h1;
  localparam logic [3:0] QOP_CQ_CREATE = 4'h2;
  localparam logic [3:0] QOP_CQ_DELETE = 4'h3;
  localparam logic [3:0] QOP_VEC_ALLOC = 4'h4;
  localparam logic [3:0] QOP_VEC_FREE = 4'h5;
  localparam logic [3:0] QOP_REG_READ = 4'h8;
  localparam logic [3:0] QOP_REG_WRITE = 4'h9;

  // Queue response status codes
  localparam logic [3:0] QST_OK = 4'h0;
  localparam logic [3:0] QST_BAD_FUNCTION = 4'h1;
  localparam logic [3:0] QST_BAD_OP = 4'h2;
  localparam logic [3:0] QST_BAD_QUEUE = 4'h3;
  localparam logic [3:0] QST_BAD_VECTOR = 4'h4;
  localparam logic [3:0] QST_EXISTS = 4'h5;
  localparam logic [3:0] QST_ABSENT = 4'h6;
  localparam logic [3:0] QST_FUNCTION_LIMIT = 4'h7;
  localparam logic [3:0] QST_POOL_EMPTY = 4'h8;

  // Event kinds on the top port and toward a slice
  localparam logic [1:0] EVT_COMPLETION = 2'd0;
  localparam logic [1:0] EVT_MASK_SET = 2'd1;
  localparam logic [1:0] EVT_MASK_CLEAR = 2'd2;
  localparam logic [2:0] SEV_COMPLETION = 3'd0;
  localparam logic [2:0] SEV_MASK_SET = 3'd1;
  localparam logic [2:0] SEV_MASK_CLEAR = 3'd2;
  localparam logic [2:0] SEV_MAP_WRITE = 3'd3;
  localparam logic [2:0] SEV_MAP_READ = 3'd4;

  // Dispatch word kinds and tables
  localparam logic [1:0] DSP_COMMAND = 2'd0;
  localparam logic [1:0] DSP_READ = 2'd1;
  localparam logic [1:0] DSP_WRITE = 2'd2;
  localparam logic [1:0] TBL_ATTACH = 2'd0;
  localparam logic [1:0] TBL_EXTENT = 2'd1;
  localparam logic [1:0] TBL_EXTENT_RAW = 2'd2;

  // Top to slice: dispatch word
  typedef struct packed {
    logic sq_bad;
    logic [5:0] sq_id;
    logic split;
    logic [10:0] first_extent;
    logic write;
    logic ns_bad;
    logic [3:0] ns_index;
    logic func_bad;
    logic [3:0] local_function;
  } dsp_command_t;

  typedef struct packed {
    logic [CODEWORD_W-1:0] write_data;
    logic [EXTENT_INDEX_W-1:0] address;
    logic [1:0] table_select;
  } dsp_token_t;

  localparam int DSP_BODY_W = CODEWORD_W + EXTENT_INDEX_W + 2;
  localparam int DSP_W = DSP_BODY_W + 2;

  // Slice to top: result word
  typedef struct packed {
    logic [PHYS_EXTENT_W-1:0] second_extent;
    logic [PHYS_EXTENT_W-1:0] first_extent;
    logic corrected_second;
    logic corrected_first;
    logic [3:0] status;
    logic token;
  } result_t;

  localparam int RES_W = $bits(result_t);

  // Top to slice: queue manager request
  typedef struct packed {
    logic [31:0] write_data;
    logic [3:0] register_select;
    logic pool_ok;
    logic [VEC_W-1:0] count;
    logic [VEC_W-1:0] vector;
    logic interrupt_enable;
    logic [5:0] queue_id;
    logic [3:0] local_function;
    logic [3:0] op;
  } qm_request_t;

  localparam int QM_W = $bits(qm_request_t);

  // Slice to top: queue manager response
  typedef struct packed {
    logic [31:0] read_data;
    logic [7:0] value;
    logic [3:0] status;
  } qm_response_t;

  localparam int QM_RSP_W = $bits(qm_response_t);

  // Top to slice: event
  typedef struct packed {
    logic [7:0] map_data;
    logic [5:0] id;
    logic [3:0] local_function;
    logic [2:0] kind;
  } slice_event_t;

  localparam int SEV_W = $bits(slice_event_t);

  // Slice to top: interrupt message, and top to slice: cancel
  typedef struct packed {
    logic [VEC_W-1:0] vector;
    logic [3:0] local_function;
  } irq_message_t;

  localparam int IRQ_W = $bits(irq_message_t);

endpackage
