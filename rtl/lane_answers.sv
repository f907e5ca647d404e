// Answer registers of every lane, loaded at the edge where rot becomes 3 and held for a rotation
module lane_answers
  import lucca_pkg::*;
(
  input  logic                              clk,
  input  logic                              test_enable,
  input  logic                              answer_enable,
  input  logic [BLOOM_HASHES*LANES-1:0]     group_old,
  input  logic [LANES*COUNT_BITS-1:0]       sketch_estimate,
  input  logic [LANES-1:0]                  sketch_heavy,
  output logic [LANES*BLOOM_HASHES-1:0]     bl_rsp_old,
  output logic [LANES*COUNT_BITS-1:0]       sk_rsp_estimate,
  output logic [LANES-1:0]                  sk_rsp_heavy
);

  logic                          answer_clk;
  logic [LANES*BLOOM_HASHES-1:0] lane_old;

  // Group-major to lane-major
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      for (int g = 0; g < BLOOM_HASHES; g++) begin
        lane_old[n*BLOOM_HASHES + g] = group_old[g*LANES + n];
      end
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_enable),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    bl_rsp_old <= lane_old;
    sk_rsp_estimate <= sketch_estimate;
    sk_rsp_heavy <= sketch_heavy;
  end

endmodule
