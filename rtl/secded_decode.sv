// Hsiao (39,32) check and correction of one read word (data in [31:0], check bits in [38:32])
module secded_decode (
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  localparam logic [7*32-1:0] CHECK_MASK = {
    32'hFA691A40,
    32'hD5549524,
    32'hACB24C92,
    32'h638E2389,
    32'h1F81E078,
    32'h007FE007,
    32'h00001FFF
  };

  logic [6:0]  expected;
  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic [6:0]  column;
  logic        data_error;
  logic        check_error;

  secded_encode u_encode (
    .data  (codeword[31:0]),
    .check (expected)
  );

  assign syndrome = expected ^ codeword[38:32];

  // Single error in a data bit
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int r = 0; r < 7; r++) begin
        column[r] = CHECK_MASK[32*r + i];
      end
      flip[i] = (syndrome == column);
    end
  end

  assign data_error = |flip;
  assign data = codeword[31:0] ^ flip;

  // Single error in a check bit
  always_comb begin
    check_error = 1'b0;
    for (int r = 0; r < 7; r++) begin
      check_error = check_error | (syndrome == 7'(1 << r));
    end
  end

  // An even syndrome, or an odd one that names no bit, is not correctable
  assign corrected = data_error | check_error;
  assign uncorrectable = (syndrome != 7'd0) & ~corrected;

endmodule
