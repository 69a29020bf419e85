// Single-port 256x34 memory. Read data is valid in the cycle after an access
// with chip_enable high, and unknown after a cycle without one.
module nsrm_sram_256x34 (
  input  logic clk,
  input  logic chip_enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  fakeram7_256x34 u_ram (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
