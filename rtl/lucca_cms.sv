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
  input  logic [19:0]            scan_in,
  output logic [19:0]            scan_out
);

endmodule
