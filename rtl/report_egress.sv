// Answer join and report launch on the quarter clock.
// The answers of the key issued in rotation R are joined with its stored key
// in rotation R + 4. The report registers then load at the quarter edge that
// matches the key's arrival phase, 22 quarter edges after its capture.
module report_egress
  import lucca_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic [3:0]              rot,
  input  logic                    scan_en,
  input  logic                    flush,

  // Oldest stored key
  input  logic                    read_valid,
  input  logic [KEY_BITS-1:0]     read_key,
  input  logic [1:0]              read_phase,

  // Answers from the top
  input  logic [BLOOM_HASHES-1:0] bl_rsp_old,
  input  logic [COUNT_BITS-1:0]   sk_rsp_estimate,
  input  logic                    sk_rsp_heavy,
  output logic                    egress_busy,

  // Reports
  input  logic                    qclk,
  input  logic                    lane_reset,
  output logic                    rpt_valid,
  output logic [KEY_BITS-1:0]     rpt_data,
  output logic [COUNT_BITS-1:0]   rpt_estimate,
  output logic                    rpt_new_flow,
  output logic                    rpt_heavy
);

  logic       transfer;
  logic       take;
  logic [1:0] slot;

  assign transfer = rot[1:0] == 2'd0;
  assign take = rot == 4'd4;
  assign slot = rot[3:2];

  // Join
  // Every core register that a quarter register reads changes only at edges
  // where rot becomes 1 mod 4. In a zero-delay simulation the divided clock
  // rises after the core registers have taken their new values, so a change
  // on a quarter edge would be seen one edge early. The answers are held from
  // count 3 to count 3 of the next rotation, and we take them at the edge to
  // 5 rather than 4, because a phase-3 report of the previous key still reads
  // the join registers at the edge to 4.
  logic                    join_clk;
  logic [KEY_BITS-1:0]     join_key;
  logic [1:0]              join_phase;
  logic [BLOOM_HASHES-1:0] join_old;
  logic [COUNT_BITS-1:0]   join_estimate;
  logic                    join_heavy;

  clock_gate u_join_gate (
    .clk         (core_clk),
    .enable      (take & read_valid),
    .test_enable (scan_en),
    .gated_clk   (join_clk)
  );

  always_ff @(posedge join_clk) begin
    join_key <= read_key;
    join_phase <= read_phase;
    join_old <= bl_rsp_old;
    join_estimate <= sk_rsp_estimate;
    join_heavy <= sk_rsp_heavy;
  end

  // Report schedule
  // At the edge where rot becomes 4s + 1, report_due is loaded for the
  // quarter edge to 4s + 4. A key of phase q reports at the quarter edge
  // where rot becomes 4q + 8, so it is due in slot q + 1.
  logic join_valid;
  logic report_due;
  logic due_next;

  always_comb begin
    if (take) begin
      due_next = read_valid & (read_phase == 2'd0);
    end else begin
      due_next = join_valid & (join_phase == slot - 2'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | flush) begin
      join_valid <= 1'b0;
      report_due <= 1'b0;
    end else if (transfer) begin
      join_valid <= (take ? read_valid : join_valid) & ~due_next;
      report_due <= due_next;
    end
  end

  // A due report has gone out once the cycle after its quarter edge begins
  assign egress_busy = join_valid | (report_due & ~transfer);

  // Report registers
  logic report_valid;
  logic report_clk;

  always_ff @(posedge qclk) begin
    report_valid <= report_due;
  end

  clock_gate u_report_gate (
    .clk         (qclk),
    .enable      (report_due),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    rpt_data <= join_key;
    rpt_estimate <= join_estimate;
    rpt_new_flow <= ~&join_old;
    rpt_heavy <= join_heavy;
  end

  // Lane reset silences the port from the edge where it takes effect
  assign rpt_valid = report_valid & ~lane_reset;

endmodule
