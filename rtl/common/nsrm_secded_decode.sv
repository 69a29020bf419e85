// SEC-DED decoder of an extent entry. The syndrome names the Hamming position of
// a single flipped bit and the overall parity tells single from double errors.
module nsrm_secded_decode (
  input  logic [33:0] codeword,
  output logic [26:0] data,
  output logic corrected,
  output logic uncorrectable
);

  // Hamming position of each data bit, data bit 0 in the low six bits
  localparam logic [27*6-1:0] POSITIONS = {
    6'd33, 6'd31, 6'd30, 6'd29, 6'd28, 6'd27, 6'd26, 6'd25, 6'd24,
    6'd23, 6'd22, 6'd21, 6'd20, 6'd19, 6'd18, 6'd17, 6'd15, 6'd14,
    6'd13, 6'd12, 6'd11, 6'd10, 6'd9, 6'd7, 6'd6, 6'd5, 6'd3
  };

  logic [26:0] stored_data;
  logic [5:0] stored_check;
  logic [5:0] syndrome;
  logic parity_error;
  logic [26:0] flip;

  assign stored_data = codeword[26:0];
  assign stored_check = codeword[32:27];

  // Syndrome
  always_comb begin
    syndrome = stored_check;
    for (int j = 0; j < 27; j++) begin
      for (int k = 0; k < 6; k++) begin
        if (POSITIONS[6*j+k]) begin
          syndrome[k] = syndrome[k] ^ stored_data[j];
        end
      end
    end
  end

  assign parity_error = ^codeword;

  // Correction
  always_comb begin
    for (int j = 0; j < 27; j++) begin
      flip[j] = parity_error && (syndrome == POSITIONS[6*j +: 6]);
    end
  end

  assign data = stored_data ^ flip;
  assign corrected = parity_error && (syndrome <= 6'd33);
  assign uncorrectable = parity_error ? (syndrome > 6'd33) : (syndrome != 6'd0);

endmodule
