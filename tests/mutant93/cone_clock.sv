// Solver steps for the issue-stage miter
module mutant93_cone_clock #(
  parameter int CHOSEN_HASH = 0,
  parameter int CHOSEN_BIT = 0,
  parameter bit STRENGTHEN = 1
) (
  input  logic         core_rst,
  input  logic         sync_phase,
  input  logic [3:0]   rot_slot,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         port_rst_n,
  input  logic         key_valid,
  input  logic [127:0] key_data,
  input  logic [15:0]  key_len,
  input  logic [2:0]   stored_count,
  input  logic         egress_busy
);

  // Core clock, one level a solver step
  (* gclk *) logic step;
  logic core_clk = 1'b0;

  always @(posedge step) begin
    core_clk <= !core_clk;
  end

  // The top and the parser drive the lane from core edges. The lane reset is asynchronous and is left free.
  always @(posedge step) begin
    if (!$rose(core_clk)) begin
      assume ($stable(core_rst) && $stable(sync_phase) && $stable(rot_slot) && $stable(test_mode)
              && $stable(scan_en) && $stable(key_valid) && $stable(key_data) && $stable(key_len)
              && $stable(stored_count) && $stable(egress_busy));
    end
  end

  mutant93_cone u_cone (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .sync_phase   (sync_phase),
    .rot_slot     (rot_slot),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .port_rst_n   (port_rst_n),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .key_len      (key_len),
    .stored_count (stored_count),
    .egress_busy  (egress_busy),
    .chosen_hash  (3'(CHOSEN_HASH)),
    .chosen_bit   (5'(CHOSEN_BIT)),
    .strengthen   (STRENGTHEN)
  );

endmodule
