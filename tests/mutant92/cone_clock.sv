// Solver steps for the rotation cone
module mutant92_cone_clock #(
  parameter bit STRENGTHEN = 1
) (
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic axi_aresetn,
  input  logic sync
);

  // Core clock, one level a solver step
  (* gclk *) logic step;
  logic core_clk = 1'b0;

  always @(posedge step) begin
    core_clk <= !core_clk;
  end

  // Every input is left free between edges, since only core registers sample sync and the reset pins are
  // asynchronous
  mutant92_cone u_cone (
    .core_clk    (core_clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .core_rst_n  (core_rst_n),
    .axi_aresetn (axi_aresetn),
    .sync        (sync),
    .strengthen  (STRENGTHEN)
  );

endmodule
