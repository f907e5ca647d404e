// Hsiao (39,32) check bits, each the parity of the data bits set in its word of CHECK_MASK
module secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // Every data column has weight 3, and no two columns are equal
  localparam logic [7*32-1:0] CHECK_MASK = {
    32'hFA691A40,
    32'hD5549524,
    32'hACB24C92,
    32'h638E2389,
    32'h1F81E078,
    32'h007FE007,
    32'h00001FFF
  };

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      check[r] = ^(data & CHECK_MASK[32*r +: 32]);
    end
  end

endmodule
