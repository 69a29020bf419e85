// SEC-DED encoder of an extent entry: 27 data bits, six check bits, overall parity
module nsrm_secded_encode (
  input  logic [26:0] data,
  output logic [33:0] codeword
);

  // Hamming position of each data bit, data bit 0 in the low six bits
  localparam logic [27*6-1:0] POSITIONS = {
    6'd33, 6'd31, 6'd30, 6'd29, 6'd28, 6'd27, 6'd26, 6'd25, 6'd24,
    6'd23, 6'd22, 6'd21, 6'd20, 6'd19, 6'd18, 6'd17, 6'd15, 6'd14,
    6'd13, 6'd12, 6'd11, 6'd10, 6'd9, 6'd7, 6'd6, 6'd5, 6'd3
  };

  logic [5:0] check;
  logic parity;

  always_comb begin
    check = '0;
    for (int j = 0; j < 27; j++) begin
      for (int k = 0; k < 6; k++) begin
        if (POSITIONS[6*j+k]) begin
          check[k] = check[k] ^ data[j];
        end
      end
    end
  end

  assign parity = ^{check, data};
  assign codeword = {parity, check, data};

endmodule
