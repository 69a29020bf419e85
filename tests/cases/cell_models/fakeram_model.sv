// Four-state models of the kit's fakeram macros. An unknown chip enable,
// write enable or address spoils what it could reach, and read data is
// unknown after a cycle without an access.
module nsrm_fakeram_model #(
  parameter int BITS = 34,
  parameter int DEPTH = 256,
  parameter int ADDRESS_BITS = 8
) (
  output logic [BITS-1:0] rd_out,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic we_in,
  input  logic [BITS-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [BITS-1:0] mem [0:DEPTH-1];
  logic address_known;

  assign address_known = ^addr_in !== 1'bx;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      if (we_in !== 1'b0) begin
        if (!address_known) begin
          for (int row = 0; row < DEPTH; row++) begin
            mem[row] <= 'x;
          end
        end else if (we_in === 1'b1 && ce_in === 1'b1) begin
          mem[addr_in] <= wd_in;
        end else begin
          mem[addr_in] <= 'x;
        end
      end
      if (address_known && ce_in === 1'b1) begin
        rd_out <= mem[addr_in];
      end else begin
        rd_out <= 'x;
      end
    end
  end

endmodule

module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [33:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  nsrm_fakeram_model #(.BITS(34), .DEPTH(256), .ADDRESS_BITS(8)) u_model (.*);

endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  nsrm_fakeram_model #(.BITS(64), .DEPTH(256), .ADDRESS_BITS(8)) u_model (.*);

endmodule

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0] addr_in,
  input  logic we_in,
  input  logic [63:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  nsrm_fakeram_model #(.BITS(64), .DEPTH(128), .ADDRESS_BITS(7)) u_model (.*);

endmodule
