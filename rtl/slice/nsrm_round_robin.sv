// Round-robin pick: the lowest request allowed by the priority mask, else the lowest request
module nsrm_round_robin #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] priority_mask,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] next_mask
);

  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] upper_below;
  logic [WIDTH-1:0] all_below;
  logic [WIDTH-1:0] grant_below;

  assign upper_request = request & priority_mask;

  // Prefix ORs of the requests below each position
  always_comb begin
    upper_below = upper_request << 1;
    all_below = request << 1;
    for (int level = 0; level < $clog2(WIDTH); level++) begin
      upper_below = upper_below | (upper_below << (1 << level));
      all_below = all_below | (all_below << (1 << level));
    end
  end

  assign grant = (|upper_request) ? (upper_request & ~upper_below) : (request & ~all_below);

  // Positions above the grant
  always_comb begin
    grant_below = grant << 1;
    for (int level = 0; level < $clog2(WIDTH); level++) begin
      grant_below = grant_below | (grant_below << (1 << level));
    end
  end

  assign next_mask = grant_below;

endmodule
