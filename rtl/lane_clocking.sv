// Quarter divider, parser clock and the lane's registered copies of the top's rotation and align event.
// The top sends rot_slot and sync_phase one cycle ahead, and the lane registers them at its pins, so every
// lane sees them with the same latency and no top register drives lane logic across the die in one cycle.
module lane_clocking (
  input  logic       core_clk,
  input  logic [3:0] rot_slot,
  input  logic       sync_phase,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       pclk,
  output logic [3:0] rot,
  output logic       align_phase
);

  // Pin registers
  logic [3:0] slot;

  always_ff @(posedge core_clk) begin
    slot <= rot_slot;
    rot <= slot;
    align_phase <= sync_phase;
  end

  // The divider is never reset and is high while rot mod 4 is 0 or 1.
  // Its next level comes from a kit flop at the pin that the flow clocks
  // from the divider's own tap, so synthesis can neither merge it with
  // slot[1] nor put a gate in front of it. Both stay out of the scan
  // chains, and both inputs are held at 0 during shift, so the quarter
  // clock is low when test_mode falls and the bypass mux makes no edge.
  // The next-level flop is held too, or its last shift value would make
  // one short quarter phase at the first functional edges.
  // Shift leaves the count at any value, so after it the next level also
  // waits for an arming flop, which shift clears and which sets where
  // rot_slot is 3 mod 4: the first quarter phase after shift then starts
  // at count 0 mod 4, with a half clock rise, and lasts two core cycles.
  // The arming flop is a kit flop out of the chains like the others.
  logic divider_armed;
  logic divider_arm_level;
  logic divider_lead_level;
  logic divider_next_level;
  logic divider_next;
  logic divider_level;

  assign divider_arm_level = (divider_armed | (rot_slot[1] & rot_slot[0])) & ~scan_en;

  divider_flop u_divider_arm (
    .clk        (core_clk),
    .next_level (divider_arm_level),
    .level      (divider_armed)
  );

  assign divider_lead_level = ~rot_slot[1] & divider_armed & ~scan_en;

  divider_flop u_divider_next (
    .clk        (core_clk),
    .next_level (divider_lead_level),
    .level      (divider_next_level)
  );

  assign divider_next = divider_next_level & ~scan_en;

  divider_flop u_divider (
    .clk        (core_clk),
    .next_level (divider_next),
    .level      (divider_level)
  );

  // Scan shift bypasses the divider
  clock_mux u_pclk_mux (
    .clk0    (divider_level),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (pclk)
  );

endmodule
