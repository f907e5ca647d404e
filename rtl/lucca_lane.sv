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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                           scan_out
);

  // Clocks and rotation
  logic [3:0] rot;
  logic       align_phase;

  lane_clocking u_clocking (
    .core_clk    (core_clk),
    .rot_slot    (rot_slot),
    .sync_phase  (sync_phase),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pclk        (pclk),
    .rot         (rot),
    .align_phase (align_phase)
  );

  // Ingress
  logic                lane_reset;
  logic                flush;
  logic                held_valid;
  logic [KEY_BITS-1:0] held_key;
  logic [LEN_BITS-1:0] held_len;
  logic [1:0]          held_phase;
  logic [2:0]          stored_count;
  logic                egress_busy;

  key_ingress u_ingress (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .sync_phase   (align_phase),
    .rot          (rot),
    .scan_en      (scan_en),
    .qclk         (qclk),
    .port_rst_n   (port_rst_n),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .key_len      (key_len),
    .stored_count (stored_count),
    .egress_busy  (egress_busy),
    .lane_reset   (lane_reset),
    .flush        (flush),
    .held_valid   (held_valid),
    .held_key     (held_key),
    .held_len     (held_len),
    .held_phase   (held_phase),
    .key_drop     (key_drop)
  );

  // Hash
  logic                  hash_load;
  logic [32*HASHES-1:0]  hash;

  flow_hash u_hash (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (hash_load),
    .key      (held_key),
    .hash     (hash)
  );

  // Issue
  lane_issue u_issue (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .rot          (rot),
    .scan_en      (scan_en),
    .flush        (flush),
    .held_valid   (held_valid),
    .held_len     (held_len),
    .hash_load    (hash_load),
    .hash         (hash),
    .bl_req_valid (bl_req_valid),
    .bl_req_index (bl_req_index),
    .sk_req_valid (sk_req_valid),
    .sk_req_index (sk_req_index),
    .sk_req_len   (sk_req_len)
  );

  // Keys in flight
  logic                read_valid;
  logic [KEY_BITS-1:0] read_key;
  logic [1:0]          read_phase;

  key_store u_store (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .rot          (rot),
    .scan_en      (scan_en),
    .flush        (flush),
    .held_valid   (held_valid),
    .held_key     (held_key),
    .held_phase   (held_phase),
    .read_valid   (read_valid),
    .read_key     (read_key),
    .read_phase   (read_phase),
    .stored_count (stored_count)
  );

  // Egress
  report_egress u_egress (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .rot             (rot),
    .scan_en         (scan_en),
    .flush           (flush),
    .read_valid      (read_valid),
    .read_key        (read_key),
    .read_phase      (read_phase),
    .bl_rsp_old      (bl_rsp_old),
    .sk_rsp_estimate (sk_rsp_estimate),
    .sk_rsp_heavy    (sk_rsp_heavy),
    .egress_busy     (egress_busy),
    .qclk            (qclk),
    .lane_reset      (lane_reset),
    .rpt_valid       (rpt_valid),
    .rpt_data        (rpt_data),
    .rpt_estimate    (rpt_estimate),
    .rpt_new_flow    (rpt_new_flow),
    .rpt_heavy       (rpt_heavy)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
