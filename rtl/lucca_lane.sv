module lucca_lane
  import lucca_pkg::*;
(
  // Core clock and chip timing
  input  logic                                 core_clk,
  input  logic                                 core_rst,
  input  logic                                 sync_phase,
  input  logic [3:0]                           rot_slot,

  // Parser clock and reset
  output logic                                 pclk,
  input  logic                                 qclk,
  input  logic                                 port_rst_n,

  // Parser keys
  input  logic                                 key_valid,
  input  logic [KEY_BITS-1:0]                  key_data,
  input  logic [LEN_BITS-1:0]                  key_len,

  // Reports
  output logic                                 rpt_valid,
  output logic [KEY_BITS-1:0]                  rpt_data,
  output logic [COUNT_BITS-1:0]                rpt_estimate,
  output logic                                 rpt_new_flow,
  output logic                                 rpt_heavy,

  // Requests to the top
  output logic                                 bl_req_valid,
  output logic [BLOOM_INDEX_BITS*BLOOM_HASHES-1:0] bl_req_index,
  output logic                                 sk_req_valid,
  output logic [2*SKETCH_INDEX_BITS-1:0]       sk_req_index,
  output logic [LEN_BITS-1:0]                  sk_req_len,
  output logic                                 key_drop,

  // Answers from the top
  input  logic [BLOOM_HASHES-1:0]              bl_rsp_old,
  input  logic [COUNT_BITS-1:0]                sk_rsp_estimate,
  input  logic                                 sk_rsp_heavy,

  // Test
  input  logic                                 test_mode,
  input  logic                                 scan_en,
  input  logic [1:0]                           scan_in,
  output logic [1:0]                           scan_out
);

endmodule
