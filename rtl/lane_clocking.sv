// Quarter divider, parser clock and the lane's copy of the rotation count
module lane_clocking (
  input  logic       core_clk,
  input  logic [3:0] rot_slot,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       pclk,
  output logic [3:0] rot
);

  // The divider is never reset. It follows the top's count within one
  // cycle, so it is high while rot mod 4 is 0 or 1. It stays out of the
  // scan chains and is held at 0 during shift, so the quarter clock is low
  // when test_mode falls and the bypass mux makes no edge.
  logic divider_next;
  logic divider_level;

  assign divider_next = ~rot_slot[1] & ~scan_en;

  divider_flop u_divider (
    .clk        (core_clk),
    .next_level (divider_next),
    .level      (divider_level)
  );

  always_ff @(posedge core_clk) begin
    rot <= rot_slot;
  end

  // Scan shift bypasses the divider
  clock_mux u_pclk_mux (
    .clk0    (divider_level),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (pclk)
  );

endmodule
