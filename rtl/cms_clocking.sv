// Root clock selection, the half-clock divider and the top's reset synchronizers.
// The divider's next level is registered from the lead count on the divider's own clock tap, so the half clock is high
// while rot is even.
// In scan shift both muxes select the scan clock, which bypasses the divider.
module cms_clocking (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rot_next_odd,
  input  logic rot_lead_odd,
  input  logic core_rst_n,
  input  logic axi_aresetn,
  output logic root_clk,
  output logic half_clk,
  output logic core_rst,
  output logic core_rst_now,
  output logic half_rst,
  output logic axi_rst
);

  logic half_divider_lead_level;
  logic half_divider_next_level;
  logic half_divider_next;
  logic half_divider_level;
  logic core_rst_sync;

  // Root mux
  clock_mux u_root_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (root_clk)
  );

  // Half divider, never reset, so no reset can stop the half clock. Its next level comes from a
  // register that the flow clocks from the divider's own tap, which keeps the path short and on one
  // clock net. Both stay out of the scan chains, and both inputs are held at 0 during shift, so the
  // half clock is low when shift ends and makes no edge when test_mode falls, and no stale next level
  // from the last shift edge makes a short phase after it.
  assign half_divider_lead_level = ~rot_lead_odd & ~scan_en;

  divider_flop u_half_divider_next (
    .clk        (root_clk),
    .next_level (half_divider_lead_level),
    .level      (half_divider_next_level)
  );

  assign half_divider_next = half_divider_next_level & ~scan_en;

  divider_flop u_half_divider (
    .clk        (root_clk),
    .next_level (half_divider_next),
    .level      (half_divider_level)
  );

  clock_mux u_half_mux (
    .clk0    (half_divider_level),
    .clk1    (root_clk),
    .select  (test_mode),
    .clk_out (half_clk)
  );

  // Core reset
  reset_sync u_core_reset_sync (
    .clk       (root_clk),
    .rst_n_raw (core_rst_n),
    .rst       (core_rst_sync)
  );

  // One distribution register feeds the lanes and the top alike
  always_ff @(posedge root_clk) begin
    core_rst <= core_rst_sync;
  end

  // The AXI slave must stop a held transfer on the edge the reset takes effect
  assign core_rst_now = core_rst_sync;

  // Half copy. It is a core register that changes only on odd edges, so no half-clock register
  // reads it on the edge where it changes, and it follows the synchronizer directly so that the
  // PHY ports stop as soon as the half clock allows.
  always_ff @(posedge root_clk) begin
    if (rot_next_odd) begin
      half_rst <= core_rst_sync;
    end
  end

  // AXI reset
  reset_sync u_axi_reset_sync (
    .clk       (half_clk),
    .rst_n_raw (axi_aresetn),
    .rst       (axi_rst)
  );

endmodule
