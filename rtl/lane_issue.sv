// Request registers toward the top, loaded once per rotation
module lane_issue
  import lucca_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     core_rst,
  input  logic [3:0]                               rot,
  input  logic                                     scan_en,
  input  logic                                     flush,

  // Held key and its hashes
  input  logic                                     held_valid,
  input  logic [LEN_BITS-1:0]                      held_len,
  output logic                                     hash_load,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the low index bits of each CRC leave the lane
  input  logic [32*HASHES-1:0]                     hash,
  /* verilator lint_on UNUSEDSIGNAL */

  // Requests
  output logic                                     bl_req_valid,
  output logic [BLOOM_INDEX_BITS*BLOOM_HASHES-1:0] bl_req_index,
  output logic                                     sk_req_valid,
  output logic [2*SKETCH_INDEX_BITS-1:0]           sk_req_index,
  output logic [LEN_BITS-1:0]                      sk_req_len
);

  // Schedule
  // The last key of a rotation is held from count 13, so the hash stage
  // loads at the edge to 14 and the requests at the edge to 1.
  logic issue;

  assign issue = rot == 4'd0;
  assign hash_load = (rot == 4'd13) & held_valid;

  // Request valid
  logic request_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_valid <= 1'b0;
    end else if (issue) begin
      request_valid <= held_valid & ~flush;
    end
  end

  assign bl_req_valid = request_valid;
  assign sk_req_valid = request_valid;

  // Indices and length
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (issue & held_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    for (int h = 0; h < BLOOM_HASHES; h++) begin
      bl_req_index[BLOOM_INDEX_BITS*h +: BLOOM_INDEX_BITS] <= hash[32*h +: BLOOM_INDEX_BITS];
    end
    for (int j = 0; j < 2; j++) begin
      sk_req_index[SKETCH_INDEX_BITS*j +: SKETCH_INDEX_BITS] <= hash[32*(BLOOM_HASHES + j) +: SKETCH_INDEX_BITS];
    end
    sk_req_len <= held_len;
  end

endmodule
