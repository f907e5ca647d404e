// Top of Lucca-CMS: eight lanes, K bloom groups, the sketch unit with its two PHY ports, epoch control and the registers.
// Every lane's request is sampled once a rotation with the seed terms applied, and its answers return four rotations later.
module lucca_cms
  import lucca_pkg::*;
(
  // Chip clock, reset and sync
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   sync,

  // Lane 0 parser
  output logic                   lane0_pclk,
  input  logic                   lane0_rst_n,
  input  logic                   lane0_key_valid,
  input  logic [KEY_BITS-1:0]    lane0_key_data,
  input  logic [LEN_BITS-1:0]    lane0_key_len,
  output logic                   lane0_rpt_valid,
  output logic [KEY_BITS-1:0]    lane0_rpt_data,
  output logic [COUNT_BITS-1:0]  lane0_rpt_estimate,
  output logic                   lane0_rpt_new_flow,
  output logic                   lane0_rpt_heavy,

  // Lane 1 parser
  output logic                   lane1_pclk,
  input  logic                   lane1_rst_n,
  input  logic                   lane1_key_valid,
  input  logic [KEY_BITS-1:0]    lane1_key_data,
  input  logic [LEN_BITS-1:0]    lane1_key_len,
  output logic                   lane1_rpt_valid,
  output logic [KEY_BITS-1:0]    lane1_rpt_data,
  output logic [COUNT_BITS-1:0]  lane1_rpt_estimate,
  output logic                   lane1_rpt_new_flow,
  output logic                   lane1_rpt_heavy,

  // Lane 2 parser
  output logic                   lane2_pclk,
  input  logic                   lane2_rst_n,
  input  logic                   lane2_key_valid,
  input  logic [KEY_BITS-1:0]    lane2_key_data,
  input  logic [LEN_BITS-1:0]    lane2_key_len,
  output logic                   lane2_rpt_valid,
  output logic [KEY_BITS-1:0]    lane2_rpt_data,
  output logic [COUNT_BITS-1:0]  lane2_rpt_estimate,
  output logic                   lane2_rpt_new_flow,
  output logic                   lane2_rpt_heavy,

  // Lane 3 parser
  output logic                   lane3_pclk,
  input  logic                   lane3_rst_n,
  input  logic                   lane3_key_valid,
  input  logic [KEY_BITS-1:0]    lane3_key_data,
  input  logic [LEN_BITS-1:0]    lane3_key_len,
  output logic                   lane3_rpt_valid,
  output logic [KEY_BITS-1:0]    lane3_rpt_data,
  output logic [COUNT_BITS-1:0]  lane3_rpt_estimate,
  output logic                   lane3_rpt_new_flow,
  output logic                   lane3_rpt_heavy,

  // Lane 4 parser
  output logic                   lane4_pclk,
  input  logic                   lane4_rst_n,
  input  logic                   lane4_key_valid,
  input  logic [KEY_BITS-1:0]    lane4_key_data,
  input  logic [LEN_BITS-1:0]    lane4_key_len,
  output logic                   lane4_rpt_valid,
  output logic [KEY_BITS-1:0]    lane4_rpt_data,
  output logic [COUNT_BITS-1:0]  lane4_rpt_estimate,
  output logic                   lane4_rpt_new_flow,
  output logic                   lane4_rpt_heavy,

  // Lane 5 parser
  output logic                   lane5_pclk,
  input  logic                   lane5_rst_n,
  input  logic                   lane5_key_valid,
  input  logic [KEY_BITS-1:0]    lane5_key_data,
  input  logic [LEN_BITS-1:0]    lane5_key_len,
  output logic                   lane5_rpt_valid,
  output logic [KEY_BITS-1:0]    lane5_rpt_data,
  output logic [COUNT_BITS-1:0]  lane5_rpt_estimate,
  output logic                   lane5_rpt_new_flow,
  output logic                   lane5_rpt_heavy,

  // Lane 6 parser
  output logic                   lane6_pclk,
  input  logic                   lane6_rst_n,
  input  logic                   lane6_key_valid,
  input  logic [KEY_BITS-1:0]    lane6_key_data,
  input  logic [LEN_BITS-1:0]    lane6_key_len,
  output logic                   lane6_rpt_valid,
  output logic [KEY_BITS-1:0]    lane6_rpt_data,
  output logic [COUNT_BITS-1:0]  lane6_rpt_estimate,
  output logic                   lane6_rpt_new_flow,
  output logic                   lane6_rpt_heavy,

  // Lane 7 parser
  output logic                   lane7_pclk,
  input  logic                   lane7_rst_n,
  input  logic                   lane7_key_valid,
  input  logic [KEY_BITS-1:0]    lane7_key_data,
  input  logic [LEN_BITS-1:0]    lane7_key_len,
  output logic                   lane7_rpt_valid,
  output logic [KEY_BITS-1:0]    lane7_rpt_data,
  output logic [COUNT_BITS-1:0]  lane7_rpt_estimate,
  output logic                   lane7_rpt_new_flow,
  output logic                   lane7_rpt_heavy,

  // AXI4-Lite slave
  output logic                   axi_clk,
  input  logic                   axi_aresetn,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [11:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // QDR-II+ PHY 0 controller port
  output logic                   qdr0_clk,
  output logic                   qdr0_rd_en,
  output logic [20:0]            qdr0_rd_addr,
  output logic                   qdr0_wr_en,
  output logic [20:0]            qdr0_wr_addr,
  output logic [35:0]            qdr0_wr_data,
  input  logic [35:0]            qdr0_rd_data,

  // QDR-II+ PHY 1 controller port
  output logic                   qdr1_clk,
  output logic                   qdr1_rd_en,
  output logic [20:0]            qdr1_rd_addr,
  output logic                   qdr1_wr_en,
  output logic [20:0]            qdr1_wr_addr,
  output logic [35:0]            qdr1_wr_data,
  input  logic [35:0]            qdr1_rd_data,

  // Test
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains 16 to 19 are the top's own and are stitched by the flow
  input  logic [19:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]            scan_out
);

  localparam int BLOOM_LANE_BITS = BLOOM_HASHES * BLOOM_INDEX_BITS;
  localparam int SKETCH_LANE_BITS = 2 * SKETCH_INDEX_BITS;

  // Clocks and resets
  logic                                   root_clk;
  logic                                   half_clk;
  logic                                   core_rst;
  logic                                   core_rst_now;
  logic                                   half_rst;
  logic                                   axi_rst;

  // Rotation
  logic [3:0]                             rot;
  logic [3:0]                             rot_slot;
  logic [3:0]                             rot_lead;
  logic                                   sync_phase;
  logic                                   sync_phase_lead;
  logic                                   align_start;
  logic                                   sample_enable;
  logic                                   answer_enable;
  logic                                   accept_enable;

  // Lane requests and answers
  logic [LANES-1:0]                       bl_req_valid;
  logic [LANES*BLOOM_LANE_BITS-1:0]       bl_req_index;
  logic [LANES-1:0]                       sk_req_valid;
  logic [LANES*SKETCH_LANE_BITS-1:0]      sk_req_index;
  logic [LANES*LEN_BITS-1:0]              sk_req_len;
  logic [LANES-1:0]                       key_drop;
  logic [LANES*BLOOM_HASHES-1:0]          bl_rsp_old;
  logic [LANES*COUNT_BITS-1:0]            sk_rsp_estimate;
  logic [LANES-1:0]                       sk_rsp_heavy;

  // Samples
  logic [LANES-1:0]                       bloom_valid;
  logic [LANES*BLOOM_LANE_BITS-1:0]       bloom_index;
  logic [LANES-1:0]                       sketch_valid;
  logic [LANES*SKETCH_LANE_BITS-1:0]      sketch_index;
  logic [LANES*LEN_BITS-1:0]              sketch_len;
  logic [TAG_BITS-1:0]                    sample_tag;
  logic                                   sample_in_sweep;
  logic                                   sample_refused;
  logic [LANES-1:0]                       sweep_key_event;
  logic [LANES-1:0]                       refused_key_event;

  // Bloom groups
  logic [BLOOM_HASHES*LANES-1:0]          group_old;
  logic [BLOOM_HASHES-1:0]                corrected_event;
  logic [BLOOM_HASHES-1:0]                uncorrectable_event;

  // Configuration and epoch
  logic                                   clear_request;
  logic                                   startup_request;
  logic                                   rows_clean_request;
  logic                                   threshold_request;
  logic [HASHES*32-1:0]                   seed_staged;
  logic [COUNT_BITS-1:0]                  threshold_staged;
  logic [TAG_BITS-1:0]                    epoch_tag;
  logic                                   keys_in_sweep;
  logic                                   keys_refused;
  logic [HASHES*32-1:0]                   seed_term;
  logic [COUNT_BITS-1:0]                  threshold_active;
  logic                                   sweep_start;
  logic                                   startup_start;
  logic                                   clear_pending;
  logic                                   startup_busy;
  logic                                   sweep_busy;
  logic [4:0]                             scrub_age;

  // Sketch
  logic                                   startup_start_half;
  logic                                   scrub_pass_start;
  logic                                   scrub_pass_done;
  logic                                   startup_done;
  logic [1:0]                             row_rd_en;
  logic [2*SKETCH_INDEX_BITS-1:0]         row_rd_addr;
  logic [1:0]                             row_wr_en;
  logic [2*SKETCH_INDEX_BITS-1:0]         row_wr_addr;
  logic [2*QDR_BITS-1:0]                  row_wr_data;
  logic [2*QDR_BITS-1:0]                  row_rd_data;
  logic [LANES*COUNT_BITS-1:0]            sketch_estimate;
  logic [LANES-1:0]                       sketch_heavy;

  // Clocking and resets
  cms_clocking u_clocking (
    .core_clk     (core_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rot_next_odd (rot_slot[0]),
    .rot_lead_odd (rot_lead[0]),
    .core_rst_n   (core_rst_n),
    .axi_aresetn  (axi_aresetn),
    .root_clk     (root_clk),
    .half_clk     (half_clk),
    .core_rst     (core_rst),
    .core_rst_now (core_rst_now),
    .half_rst     (half_rst),
    .axi_rst      (axi_rst)
  );

  assign axi_clk = half_clk;
  assign qdr0_clk = half_clk;
  assign qdr1_clk = half_clk;

  // Rotation
  cms_rotation u_rotation (
    .clk             (root_clk),
    .rst             (core_rst),
    .half_rst        (half_rst),
    .sync            (sync),
    .rot             (rot),
    .rot_slot        (rot_slot),
    .rot_lead        (rot_lead),
    .sync_phase      (sync_phase),
    .sync_phase_lead (sync_phase_lead),
    .align_start     (align_start),
    .sample_enable   (sample_enable),
    .answer_enable   (answer_enable),
    .accept_enable   (accept_enable)
  );

  // Lanes, which register rot_lead and sync_phase_lead at their pins
  lucca_lane u_lane0 (
    .core_clk        (root_clk),
    .core_rst        (core_rst),
    .sync_phase      (sync_phase_lead),
    .rot_slot        (rot_lead),
    .pclk            (lane0_pclk),
    .qclk            (lane0_pclk),
    .port_rst_n      (lane0_rst_n),
    .key_valid       (lane0_key_valid),
    .key_data        (lane0_key_data),
    .key_len         (lane0_key_len),
    .rpt_valid       (lane0_rpt_valid),
    .rpt_data        (lane0_rpt_data),
    .rpt_estimate    (lane0_rpt_estimate),
    .rpt_new_flow    (lane0_rpt_new_flow),
    .rpt_heavy       (lane0_rpt_heavy),
    .bl_req_valid    (bl_req_valid[0]),
    .bl_req_index    (bl_req_index[0*BLOOM_LANE_BITS +: BLOOM_LANE_BITS]),
    .sk_req_valid    (sk_req_valid[0]),
    .sk_req_index    (sk_req_index[0*SKETCH_LANE_BITS +: SKETCH_LANE_BITS]),
    .sk_req_len      (sk_req_len[0*LEN_BITS +: LEN_BITS]),
    .key_drop        (key_drop[0]),
    .bl_rsp_old      (bl_rsp_old[0*BLOOM_HASHES +: BLOOM_HASHES]),
    .sk_rsp_estimate (sk_rsp_estimate[0*COUNT_BITS +: COUNT_BITS]),
    .sk_rsp_heavy    (sk_rsp_heavy[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  lucca_lane u_lane1 (
    .core_clk        (root_clk),
    .core_rst        (core_rst),
    .sync_phase      (sync_phase_lead),
    .rot_slot        (rot_lead),
    .pclk            (lane1_pclk),
    .qclk            (lane1_pclk),
    .port_rst_n      (lane1_rst_n),
    .key_valid       (lane1_key_valid),
    .key_data        (lane1_key_data),
    .key_len         (lane1_key_len),
    .rpt_valid       (lane1_rpt_valid),
    .rpt_data        (lane1_rpt_data),
    .rpt_estimate    (lane1_rpt_estimate),
    .rpt_new_flow    (lane1_rpt_new_flow),
    .rpt_heavy       (lane1_rpt_heavy),
    .bl_req_valid    (bl_req_valid[1]),
    .bl_req_index    (bl_req_index[1*BLOOM_LANE_BITS +: BLOOM_LANE_BITS]),
    .sk_req_valid    (sk_req_valid[1]),
    .sk_req_index    (sk_req_index[1*SKETCH_LANE_BITS +: SKETCH_LANE_BITS]),
    .sk_req_len      (sk_req_len[1*LEN_BITS +: LEN_BITS]),
    .key_drop        (key_drop[1]),
    .bl_rsp_old      (bl_rsp_old[1*BLOOM_HASHES +: BLOOM_HASHES]),
    .sk_rsp_estimate (sk_rsp_estimate[1*COUNT_BITS +: COUNT_BITS]),
    .sk_rsp_heavy    (sk_rsp_heavy[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  lucca_lane u_lane2 (
    .core_clk        (root_clk),
    .core_rst        (core_rst),
    .sync_phase      (sync_phase_lead),
    .rot_slot        (rot_lead),
    .pclk            (lane2_pclk),
    .qclk            (lane2_pclk),
    .port_rst_n      (lane2_rst_n),
    .key_valid       (lane2_key_valid),
    .key_data        (lane2_key_data),
    .key_len         (lane2_key_len),
    .rpt_valid       (lane2_rpt_valid),
    .rpt_data        (lane2_rpt_data),
    .rpt_estimate    (lane2_rpt_estimate),
    .rpt_new_flow    (lane2_rpt_new_flow),
    .rpt_heavy       (lane2_rpt_heavy),
    .bl_req_valid    (bl_req_valid[2]),
    .bl_req_index    (bl_req_index[2*BLOOM_LANE_BITS +: BLOOM_LANE_BITS]),
    .sk_req_valid    (sk_req_valid[2]),
    .sk_req_index    (sk_req_index[2*SKETCH_LANE_BITS +: SKETCH_LANE_BITS]),
    .sk_req_len      (sk_req_len[2*LEN_BITS +: LEN_BITS]),
    .key_drop        (key_drop[2]),
    .bl_rsp_old      (bl_rsp_old[2*BLOOM_HASHES +: BLOOM_HASHES]),
    .sk_rsp_estimate (sk_rsp_estimate[2*COUNT_BITS +: COUNT_BITS]),
    .sk_rsp_heavy    (sk_rsp_heavy[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  lucca_lane u_lane3 (
    .core_clk        (root_clk),
    .core_rst        (core_rst),
    .sync_phase      (sync_phase_lead),
    .rot_slot        (rot_lead),
    .pclk            (lane3_pclk),
    .qclk            (lane3_pclk),
    .port_rst_n      (lane3_rst_n),
    .key_valid       (lane3_key_valid),
    .key_data        (lane3_key_data),
    .key_len         (lane3_key_len),
    .rpt_valid       (lane3_rpt_valid),
    .rpt_data        (lane3_rpt_data),
    .rpt_estimate    (lane3_rpt_estimate),
    .rpt_new_flow    (lane3_rpt_new_flow),
    .rpt_heavy       (lane3_rpt_heavy),
    .bl_req_valid    (bl_req_valid[3]),
    .bl_req_index    (bl_req_index[3*BLOOM_LANE_BITS +: BLOOM_LANE_BITS]),
    .sk_req_valid    (sk_req_valid[3]),
    .sk_req_index    (sk_req_index[3*SKETCH_LANE_BITS +: SKETCH_LANE_BITS]),
    .sk_req_len      (sk_req_len[3*LEN_BITS +: LEN_BITS]),
    .key_drop        (key_drop[3]),
    .bl_rsp_old      (bl_rsp_old[3*BLOOM_HASHES +: BLOOM_HASHES]),
    .sk_rsp_estimate (sk_rsp_estimate[3*COUNT_BITS +: COUNT_BITS]),
    .sk_rsp_heavy    (sk_rsp_heavy[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  lucca_lane u_lane4 (
    .core_clk        (root_clk),
    .core_rst        (core_rst),
    .sync_phase      (sync_phase_lead),
    .rot_slot        (rot_lead),
    .pclk            (lane4_pclk),
    .qclk            (lane4_pclk),
    .port_rst_n      (lane4_rst_n),
    .key_valid       (lane4_key_valid),
    .key_data        (lane4_key_data),
    .key_len         (lane4_key_len),
    .rpt_valid       (lane4_rpt_valid),
    .rpt_data        (lane4_rpt_data),
    .rpt_estimate    (lane4_rpt_estimate),
    .rpt_new_flow    (lane4_rpt_new_flow),
    .rpt_heavy       (lane4_rpt_heavy),
    .bl_req_valid    (bl_req_valid[4]),
    .bl_req_index    (bl_req_index[4*BLOOM_LANE_BITS +: BLOOM_LANE_BITS]),
    .sk_req_valid    (sk_req_valid[4]),
    .sk_req_index    (sk_req_index[4*SKETCH_LANE_BITS +: SKETCH_LANE_BITS]),
    .sk_req_len      (sk_req_len[4*LEN_BITS +: LEN_BITS]),
    .key_drop        (key_drop[4]),
    .bl_rsp_old      (bl_rsp_old[4*BLOOM_HASHES +: BLOOM_HASHES]),
    .sk_rsp_estimate (sk_rsp_estimate[4*COUNT_BITS +: COUNT_BITS]),
    .sk_rsp_heavy    (sk_rsp_heavy[4]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8])
  );

  lucca_lane u_lane5 (
    .core_clk        (root_clk),
    .core_rst        (core_rst),
    .sync_phase      (sync_phase_lead),
    .rot_slot        (rot_lead),
    .pclk            (lane5_pclk),
    .qclk            (lane5_pclk),
    .port_rst_n      (lane5_rst_n),
    .key_valid       (lane5_key_valid),
    .key_data        (lane5_key_data),
    .key_len         (lane5_key_len),
    .rpt_valid       (lane5_rpt_valid),
    .rpt_data        (lane5_rpt_data),
    .rpt_estimate    (lane5_rpt_estimate),
    .rpt_new_flow    (lane5_rpt_new_flow),
    .rpt_heavy       (lane5_rpt_heavy),
    .bl_req_valid    (bl_req_valid[5]),
    .bl_req_index    (bl_req_index[5*BLOOM_LANE_BITS +: BLOOM_LANE_BITS]),
    .sk_req_valid    (sk_req_valid[5]),
    .sk_req_index    (sk_req_index[5*SKETCH_LANE_BITS +: SKETCH_LANE_BITS]),
    .sk_req_len      (sk_req_len[5*LEN_BITS +: LEN_BITS]),
    .key_drop        (key_drop[5]),
    .bl_rsp_old      (bl_rsp_old[5*BLOOM_HASHES +: BLOOM_HASHES]),
    .sk_rsp_estimate (sk_rsp_estimate[5*COUNT_BITS +: COUNT_BITS]),
    .sk_rsp_heavy    (sk_rsp_heavy[5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (scan_out[11:10])
  );

  lucca_lane u_lane6 (
    .core_clk        (root_clk),
    .core_rst        (core_rst),
    .sync_phase      (sync_phase_lead),
    .rot_slot        (rot_lead),
    .pclk            (lane6_pclk),
    .qclk            (lane6_pclk),
    .port_rst_n      (lane6_rst_n),
    .key_valid       (lane6_key_valid),
    .key_data        (lane6_key_data),
    .key_len         (lane6_key_len),
    .rpt_valid       (lane6_rpt_valid),
    .rpt_data        (lane6_rpt_data),
    .rpt_estimate    (lane6_rpt_estimate),
    .rpt_new_flow    (lane6_rpt_new_flow),
    .rpt_heavy       (lane6_rpt_heavy),
    .bl_req_valid    (bl_req_valid[6]),
    .bl_req_index    (bl_req_index[6*BLOOM_LANE_BITS +: BLOOM_LANE_BITS]),
    .sk_req_valid    (sk_req_valid[6]),
    .sk_req_index    (sk_req_index[6*SKETCH_LANE_BITS +: SKETCH_LANE_BITS]),
    .sk_req_len      (sk_req_len[6*LEN_BITS +: LEN_BITS]),
    .key_drop        (key_drop[6]),
    .bl_rsp_old      (bl_rsp_old[6*BLOOM_HASHES +: BLOOM_HASHES]),
    .sk_rsp_estimate (sk_rsp_estimate[6*COUNT_BITS +: COUNT_BITS]),
    .sk_rsp_heavy    (sk_rsp_heavy[6]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (scan_out[13:12])
  );

  lucca_lane u_lane7 (
    .core_clk        (root_clk),
    .core_rst        (core_rst),
    .sync_phase      (sync_phase_lead),
    .rot_slot        (rot_lead),
    .pclk            (lane7_pclk),
    .qclk            (lane7_pclk),
    .port_rst_n      (lane7_rst_n),
    .key_valid       (lane7_key_valid),
    .key_data        (lane7_key_data),
    .key_len         (lane7_key_len),
    .rpt_valid       (lane7_rpt_valid),
    .rpt_data        (lane7_rpt_data),
    .rpt_estimate    (lane7_rpt_estimate),
    .rpt_new_flow    (lane7_rpt_new_flow),
    .rpt_heavy       (lane7_rpt_heavy),
    .bl_req_valid    (bl_req_valid[7]),
    .bl_req_index    (bl_req_index[7*BLOOM_LANE_BITS +: BLOOM_LANE_BITS]),
    .sk_req_valid    (sk_req_valid[7]),
    .sk_req_index    (sk_req_index[7*SKETCH_LANE_BITS +: SKETCH_LANE_BITS]),
    .sk_req_len      (sk_req_len[7*LEN_BITS +: LEN_BITS]),
    .key_drop        (key_drop[7]),
    .bl_rsp_old      (bl_rsp_old[7*BLOOM_HASHES +: BLOOM_HASHES]),
    .sk_rsp_estimate (sk_rsp_estimate[7*COUNT_BITS +: COUNT_BITS]),
    .sk_rsp_heavy    (sk_rsp_heavy[7]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (scan_out[15:14])
  );

  // Request sampling
  request_sample u_request_sample (
    .clk               (root_clk),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .sample_enable     (sample_enable),
    .align_start       (align_start),
    .sync_phase        (sync_phase),
    .odd_edge          (rot_slot[0]),
    .bl_req_valid      (bl_req_valid),
    .bl_req_index      (bl_req_index),
    .sk_req_valid      (sk_req_valid),
    .sk_req_index      (sk_req_index),
    .sk_req_len        (sk_req_len),
    .seed_term         (seed_term),
    .epoch_tag         (epoch_tag),
    .keys_in_sweep     (keys_in_sweep),
    .keys_refused      (keys_refused),
    .bloom_valid       (bloom_valid),
    .bloom_index       (bloom_index),
    .sketch_valid      (sketch_valid),
    .sketch_index      (sketch_index),
    .sketch_len        (sketch_len),
    .sample_tag        (sample_tag),
    .sample_in_sweep   (sample_in_sweep),
    .sample_refused    (sample_refused),
    .sweep_key_event   (sweep_key_event),
    .refused_key_event (refused_key_event)
  );

  // Bloom groups, hash g of every lane
  for (genvar g = 0; g < BLOOM_HASHES; g++) begin : g_group
    logic [LANES*BLOOM_INDEX_BITS-1:0] group_index;

    always_comb begin
      for (int n = 0; n < LANES; n++) begin
        group_index[n*BLOOM_INDEX_BITS +: BLOOM_INDEX_BITS] = bloom_index[n*BLOOM_LANE_BITS + g*BLOOM_INDEX_BITS +: BLOOM_INDEX_BITS];
      end
    end

    bloom_group u_bloom_group (
      .clk                 (root_clk),
      .rst                 (core_rst),
      .rot_slot            (rot_slot),
      .request_valid       (bloom_valid),
      .request_index       (group_index),
      .in_sweep            (sample_in_sweep),
      .refused             (sample_refused),
      .sweep_start         (sweep_start),
      .old_bits            (group_old[g*LANES +: LANES]),
      .corrected_event     (corrected_event[g]),
      .uncorrectable_event (uncorrectable_event[g])
    );
  end

  // Sketch
  sketch_update u_sketch_update (
    .half_clk         (half_clk),
    .half_rst         (half_rst),
    .rot              (rot),
    .rot_slot         (rot_slot),
    .req_valid        (sketch_valid),
    .req_index        (sketch_index),
    .req_len          (sketch_len),
    .req_tag          (sample_tag),
    .req_refused      (sample_refused),
    .threshold        (threshold_active),
    .startup_start    (startup_start_half),
    .scrub_pass_start (scrub_pass_start),
    .scrub_pass_done  (scrub_pass_done),
    .startup_done     (startup_done),
    .row_rd_en        (row_rd_en),
    .row_rd_addr      (row_rd_addr),
    .row_wr_en        (row_wr_en),
    .row_wr_addr      (row_wr_addr),
    .row_wr_data      (row_wr_data),
    .row_rd_data      (row_rd_data),
    .rsp_estimate     (sketch_estimate),
    .rsp_heavy        (sketch_heavy)
  );

  sketch_port u_sketch_port0 (
    .half_clk    (half_clk),
    .half_rst    (half_rst),
    .rd_en       (row_rd_en[0]),
    .rd_addr     (row_rd_addr[0 +: SKETCH_INDEX_BITS]),
    .wr_en       (row_wr_en[0]),
    .wr_addr     (row_wr_addr[0 +: SKETCH_INDEX_BITS]),
    .wr_data     (row_wr_data[0 +: QDR_BITS]),
    .rd_data     (row_rd_data[0 +: QDR_BITS]),
    .qdr_rd_en   (qdr0_rd_en),
    .qdr_rd_addr (qdr0_rd_addr),
    .qdr_wr_en   (qdr0_wr_en),
    .qdr_wr_addr (qdr0_wr_addr),
    .qdr_wr_data (qdr0_wr_data),
    .qdr_rd_data (qdr0_rd_data)
  );

  sketch_port u_sketch_port1 (
    .half_clk    (half_clk),
    .half_rst    (half_rst),
    .rd_en       (row_rd_en[1]),
    .rd_addr     (row_rd_addr[SKETCH_INDEX_BITS +: SKETCH_INDEX_BITS]),
    .wr_en       (row_wr_en[1]),
    .wr_addr     (row_wr_addr[SKETCH_INDEX_BITS +: SKETCH_INDEX_BITS]),
    .wr_data     (row_wr_data[QDR_BITS +: QDR_BITS]),
    .rd_data     (row_rd_data[QDR_BITS +: QDR_BITS]),
    .qdr_rd_en   (qdr1_rd_en),
    .qdr_rd_addr (qdr1_rd_addr),
    .qdr_wr_en   (qdr1_wr_en),
    .qdr_wr_addr (qdr1_wr_addr),
    .qdr_wr_data (qdr1_wr_data),
    .qdr_rd_data (qdr1_rd_data)
  );

  // Core pulse to the half clock. epoch_ctrl pulses in the cycle after a rotation start, which
  // ends on an odd edge, and the copy changes only on odd edges, so exactly one half edge sees it.
  always_ff @(posedge root_clk) begin
    if (core_rst) begin
      startup_start_half <= 1'b0;
    end else if (rot_slot[0]) begin
      startup_start_half <= startup_start;
    end
  end

  // Epoch and configuration
  epoch_ctrl u_epoch_ctrl (
    .core_clk           (root_clk),
    .core_rst           (core_rst),
    .rot                (rot),
    .rot_slot           (rot_slot),
    .clear_request      (clear_request),
    .startup_request    (startup_request),
    .rows_clean_request (rows_clean_request),
    .threshold_request  (threshold_request),
    .seed_staged        (seed_staged),
    .threshold_staged   (threshold_staged),
    .scrub_pass_start   (scrub_pass_start),
    .scrub_pass_done    (scrub_pass_done),
    .startup_done       (startup_done),
    .epoch_tag          (epoch_tag),
    .keys_in_sweep      (keys_in_sweep),
    .keys_refused       (keys_refused),
    .seed_term          (seed_term),
    .threshold_active   (threshold_active),
    .sweep_start        (sweep_start),
    .startup_start      (startup_start),
    .clear_pending      (clear_pending),
    .startup_busy       (startup_busy),
    .sweep_busy         (sweep_busy),
    .scrub_age          (scrub_age)
  );

  axi_regs u_axi_regs (
    .core_clk            (root_clk),
    .half_clk            (half_clk),
    .core_rst            (core_rst_now),
    .half_rst            (half_rst),
    .axi_rst             (axi_rst),
    .accept_enable       (accept_enable),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .clear_request       (clear_request),
    .startup_request     (startup_request),
    .rows_clean_request  (rows_clean_request),
    .threshold_request   (threshold_request),
    .seed_staged         (seed_staged),
    .threshold_staged    (threshold_staged),
    .clear_pending       (clear_pending),
    .startup_busy        (startup_busy),
    .sweep_busy          (sweep_busy),
    .epoch_tag           (epoch_tag),
    .scrub_age           (scrub_age),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event),
    .drop_event          (key_drop),
    .sweep_key_event     (sweep_key_event),
    .refused_key_event   (refused_key_event)
  );

  // Answers to the lanes
  lane_answers u_lane_answers (
    .clk             (root_clk),
    .test_enable     (scan_en),
    .answer_enable   (answer_enable),
    .group_old       (group_old),
    .sketch_estimate (sketch_estimate),
    .sketch_heavy    (sketch_heavy),
    .bl_rsp_old      (bl_rsp_old),
    .sk_rsp_estimate (sk_rsp_estimate),
    .sk_rsp_heavy    (sk_rsp_heavy)
  );

  assign scan_out[19:16] = 4'b0000;

endmodule
