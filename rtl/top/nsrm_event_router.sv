// Event input register, malformed-event check and one event station for each
// slice. CQ map accesses of the queue sequencer are put into the stream in a
// slot that the port leaves empty, and a map write also keeps the next slot
// empty for the slice's read-modify-write. Every mask-set event reserves a
// tracking entry of the interrupt arbiter from its transfer on.
module nsrm_event_router
  import nsrm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic init_all,

  // Event port
  input  logic evt_valid,
  output logic evt_ready,
  input  logic [EVT_W-1:0] evt_data,

  // Event stations
  output logic [SLICES-1:0] ev_valid,
  output logic [SLICES-1:0][SEV_W-1:0] ev_data,

  // CQ map accesses from the queue sequencer
  input  logic map_valid,
  input  logic [2:0] map_slice,
  input  slice_event_t map_event,
  output logic map_inserted,

  // Mask-set event in the input register, and retired tracking entries
  output logic mask_set_valid,
  output logic [2:0] mask_set_slice,
  output logic [3:0] mask_set_function,
  output logic [VEC_W-1:0] mask_set_vector,
  input  logic [2:0] mask_retire_count,

  output logic count_malformed
);

  localparam int TRACKED = 4;

  // Port checks
  logic [1:0] port_kind;
  logic [7:0] port_function;
  logic [15:0] port_id;
  logic [5:0] port_reserved;
  logic port_id_bad;
  logic port_malformed;
  logic port_transfer;
  logic port_mask_set;

  assign port_kind = evt_data[1:0];
  assign port_function = evt_data[9:2];
  assign port_id = evt_data[25:10];
  assign port_reserved = evt_data[31:26];
  assign port_id_bad = (port_kind == EVT_COMPLETION) ? (port_id[15:6] != '0) : (port_id >= 16'(NSRM_VECTORS));
  assign port_malformed = (port_kind == 2'd3) || (port_reserved != '0) || port_function[7] || port_id_bad;
  assign port_transfer = evt_valid && evt_ready;
  // Any mask-set transfer reserves a tracking entry, so that the port's data
  // reaches the reservation through its kind bits alone. A malformed one gives
  // its reservation back from the input register in the next cycle.
  assign port_mask_set = port_transfer && port_kind == EVT_MASK_SET;

  // Input register
  logic input_valid;
  logic input_malformed;
  logic [1:0] input_kind;
  logic [2:0] input_slice;
  logic [3:0] input_function;
  logic [5:0] input_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= port_transfer;
    end
  end

  always_ff @(posedge clk) begin
    input_malformed <= port_malformed;
    input_kind <= port_kind;
    input_slice <= port_function[6:4];
    input_function <= port_function[3:0];
    input_id <= port_id[5:0];
  end

  assign count_malformed = input_valid && input_malformed;
  assign mask_set_valid = input_valid && !input_malformed && input_kind == EVT_MASK_SET;
  assign mask_set_slice = input_slice;
  assign mask_set_function = input_function;
  assign mask_set_vector = input_id;

  // Map slot
  // A map access goes in when the port took nothing in the previous cycle and
  // takes nothing in this one, so the input register is empty now and in the
  // next cycle, which a map write leaves to the slice.
  logic ready_previous;
  logic insert_now;

  assign insert_now = map_valid && !evt_ready && !ready_previous;
  assign map_inserted = insert_now;

  // Stations
  logic input_forward;
  slice_event_t input_event;
  slice_event_t station_event;
  logic [SLICES-1:0] station_load;

  assign input_forward = input_valid && !input_malformed;

  always_comb begin
    input_event.map_data = '0;
    input_event.id = input_id;
    input_event.local_function = input_function;
    input_event.kind = {1'b0, input_kind};
  end

  assign station_event = insert_now ? map_event : input_event;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      station_load[s] = (input_forward && input_slice == 3'(s)) || (insert_now && map_slice == 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= '0;
    end else begin
      ev_valid <= station_load;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_station
    logic station_clk;
    logic [SEV_W-1:0] station_data;

    nsrm_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(station_load[s]),
      .test_enable(scan_en),
      .gated_clk(station_clk)
    );

    always_ff @(posedge station_clk) begin
      station_data <= station_event;
    end

    assign ev_data[s] = station_data;
  end

  // Ready
  // The reservation count covers the tracked mask-set events and the one that
  // may sit in the input register, so it never passes four.
  // The retirements and a malformed mask-set event's reservation are taken off
  // first, so that the port's own mask-set flag only selects between two ready
  // conditions.
  logic [2:0] reserved;
  logic [2:0] reserved_kept;
  logic reserved_malformed;
  logic room;

  assign reserved_malformed = input_valid && input_malformed && input_kind == EVT_MASK_SET;
  assign reserved_kept = reserved - mask_retire_count - {2'b0, reserved_malformed};
  assign room = port_mask_set ? (reserved_kept < 3'(TRACKED - 1)) : (reserved_kept < 3'(TRACKED));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      evt_ready <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      reserved <= reserved_kept + {2'b0, port_mask_set};
      evt_ready <= init_all && !(map_valid && !insert_now) && room;
      ready_previous <= evt_ready;
    end
  end

endmodule
