module sketch_update
  import lucca_pkg::*;
(
  input  logic                           half_clk,
  input  logic                           half_rst,
  input  logic [3:0]                     rot,

  // Requests of the current rotation, sampled by the top at count 2 and seeded
  input  logic [LANES-1:0]               req_valid,
  input  logic [LANES*2*SKETCH_INDEX_BITS-1:0] req_index,
  input  logic [LANES*LEN_BITS-1:0]      req_len,
  input  logic [TAG_BITS-1:0]            req_tag,
  input  logic                           req_refused,
  input  logic [COUNT_BITS-1:0]          threshold,

  // Start-up pass and scrub progress, half-domain pulses
  input  logic                           startup_start,
  output logic                           scrub_pass_start,
  output logic                           scrub_pass_done,
  output logic                           startup_done,

  // Row ports through sketch_port
  output logic [1:0]                     row_rd_en,
  output logic [2*SKETCH_INDEX_BITS-1:0] row_rd_addr,
  output logic [1:0]                     row_wr_en,
  output logic [2*SKETCH_INDEX_BITS-1:0] row_wr_addr,
  output logic [2*QDR_BITS-1:0]          row_wr_data,
  input  logic [2*QDR_BITS-1:0]          row_rd_data,

  // Answers, held per lane
  output logic [LANES*COUNT_BITS-1:0]    rsp_estimate,
  output logic [LANES-1:0]               rsp_heavy
);

endmodule
