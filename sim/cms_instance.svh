// Signals and instance of the top for the benches of the top. Key data and lengths start unknown.

logic                       core_clk = 1'b0;
logic                       core_rst_n = 1'b0;
logic                       sync = 1'b0;
wire  [7:0]                 pclk;
logic [7:0]                 lane_rst_n = '0;
logic [7:0]                 key_valid = '0;
logic [127:0]               key_data [8];
logic [15:0]                key_len [8];
wire  [7:0]                 rpt_valid;
wire  [127:0]               rpt_data [8];
wire  [31:0]                rpt_estimate [8];
wire  [7:0]                 rpt_new_flow;
wire  [7:0]                 rpt_heavy;
wire                        axi_clk;
logic                       axi_aresetn = 1'b0;
logic                       s_axi_awvalid = '0;
wire                        s_axi_awready;
logic [11:0]                s_axi_awaddr = '0;
logic                       s_axi_wvalid = '0;
wire                        s_axi_wready;
logic [31:0]                s_axi_wdata = '0;
logic [3:0]                 s_axi_wstrb = '0;
wire                        s_axi_bvalid;
logic                       s_axi_bready = '0;
wire  [1:0]                 s_axi_bresp;
logic                       s_axi_arvalid = '0;
wire                        s_axi_arready;
logic [11:0]                s_axi_araddr = '0;
wire                        s_axi_rvalid;
logic                       s_axi_rready = '0;
wire  [31:0]                s_axi_rdata;
wire  [1:0]                 s_axi_rresp;
wire                        qdr0_clk;
wire                        qdr0_rd_en;
wire  [20:0]                qdr0_rd_addr;
wire                        qdr0_wr_en;
wire  [20:0]                qdr0_wr_addr;
wire  [35:0]                qdr0_wr_data;
logic [35:0]                qdr0_rd_data = '0;
wire                        qdr1_clk;
wire                        qdr1_rd_en;
wire  [20:0]                qdr1_rd_addr;
wire                        qdr1_wr_en;
wire  [20:0]                qdr1_wr_addr;
wire  [35:0]                qdr1_wr_data;
logic [35:0]                qdr1_rd_data = '0;
logic                       scan_clk = 1'b0;
logic                       test_mode = 1'b0;
logic                       scan_en = 1'b0;
logic [19:0]                scan_in = '0;
wire  [19:0]                scan_out;

lucca_cms dut (
  .core_clk           (core_clk),
  .core_rst_n         (core_rst_n),
  .sync               (sync),
  .lane0_pclk         (pclk[0]),
  .lane0_rst_n        (lane_rst_n[0]),
  .lane0_key_valid    (key_valid[0]),
  .lane0_key_data     (key_data[0]),
  .lane0_key_len      (key_len[0]),
  .lane0_rpt_valid    (rpt_valid[0]),
  .lane0_rpt_data     (rpt_data[0]),
  .lane0_rpt_estimate (rpt_estimate[0]),
  .lane0_rpt_new_flow (rpt_new_flow[0]),
  .lane0_rpt_heavy    (rpt_heavy[0]),
  .lane1_pclk         (pclk[1]),
  .lane1_rst_n        (lane_rst_n[1]),
  .lane1_key_valid    (key_valid[1]),
  .lane1_key_data     (key_data[1]),
  .lane1_key_len      (key_len[1]),
  .lane1_rpt_valid    (rpt_valid[1]),
  .lane1_rpt_data     (rpt_data[1]),
  .lane1_rpt_estimate (rpt_estimate[1]),
  .lane1_rpt_new_flow (rpt_new_flow[1]),
  .lane1_rpt_heavy    (rpt_heavy[1]),
  .lane2_pclk         (pclk[2]),
  .lane2_rst_n        (lane_rst_n[2]),
  .lane2_key_valid    (key_valid[2]),
  .lane2_key_data     (key_data[2]),
  .lane2_key_len      (key_len[2]),
  .lane2_rpt_valid    (rpt_valid[2]),
  .lane2_rpt_data     (rpt_data[2]),
  .lane2_rpt_estimate (rpt_estimate[2]),
  .lane2_rpt_new_flow (rpt_new_flow[2]),
  .lane2_rpt_heavy    (rpt_heavy[2]),
  .lane3_pclk         (pclk[3]),
  .lane3_rst_n        (lane_rst_n[3]),
  .lane3_key_valid    (key_valid[3]),
  .lane3_key_data     (key_data[3]),
  .lane3_key_len      (key_len[3]),
  .lane3_rpt_valid    (rpt_valid[3]),
  .lane3_rpt_data     (rpt_data[3]),
  .lane3_rpt_estimate (rpt_estimate[3]),
  .lane3_rpt_new_flow (rpt_new_flow[3]),
  .lane3_rpt_heavy    (rpt_heavy[3]),
  .lane4_pclk         (pclk[4]),
  .lane4_rst_n        (lane_rst_n[4]),
  .lane4_key_valid    (key_valid[4]),
  .lane4_key_data     (key_data[4]),
  .lane4_key_len      (key_len[4]),
  .lane4_rpt_valid    (rpt_valid[4]),
  .lane4_rpt_data     (rpt_data[4]),
  .lane4_rpt_estimate (rpt_estimate[4]),
  .lane4_rpt_new_flow (rpt_new_flow[4]),
  .lane4_rpt_heavy    (rpt_heavy[4]),
  .lane5_pclk         (pclk[5]),
  .lane5_rst_n        (lane_rst_n[5]),
  .lane5_key_valid    (key_valid[5]),
  .lane5_key_data     (key_data[5]),
  .lane5_key_len      (key_len[5]),
  .lane5_rpt_valid    (rpt_valid[5]),
  .lane5_rpt_data     (rpt_data[5]),
  .lane5_rpt_estimate (rpt_estimate[5]),
  .lane5_rpt_new_flow (rpt_new_flow[5]),
  .lane5_rpt_heavy    (rpt_heavy[5]),
  .lane6_pclk         (pclk[6]),
  .lane6_rst_n        (lane_rst_n[6]),
  .lane6_key_valid    (key_valid[6]),
  .lane6_key_data     (key_data[6]),
  .lane6_key_len      (key_len[6]),
  .lane6_rpt_valid    (rpt_valid[6]),
  .lane6_rpt_data     (rpt_data[6]),
  .lane6_rpt_estimate (rpt_estimate[6]),
  .lane6_rpt_new_flow (rpt_new_flow[6]),
  .lane6_rpt_heavy    (rpt_heavy[6]),
  .lane7_pclk         (pclk[7]),
  .lane7_rst_n        (lane_rst_n[7]),
  .lane7_key_valid    (key_valid[7]),
  .lane7_key_data     (key_data[7]),
  .lane7_key_len      (key_len[7]),
  .lane7_rpt_valid    (rpt_valid[7]),
  .lane7_rpt_data     (rpt_data[7]),
  .lane7_rpt_estimate (rpt_estimate[7]),
  .lane7_rpt_new_flow (rpt_new_flow[7]),
  .lane7_rpt_heavy    (rpt_heavy[7]),
  .axi_clk            (axi_clk),
  .axi_aresetn        (axi_aresetn),
  .s_axi_awvalid      (s_axi_awvalid),
  .s_axi_awready      (s_axi_awready),
  .s_axi_awaddr       (s_axi_awaddr),
  .s_axi_wvalid       (s_axi_wvalid),
  .s_axi_wready       (s_axi_wready),
  .s_axi_wdata        (s_axi_wdata),
  .s_axi_wstrb        (s_axi_wstrb),
  .s_axi_bvalid       (s_axi_bvalid),
  .s_axi_bready       (s_axi_bready),
  .s_axi_bresp        (s_axi_bresp),
  .s_axi_arvalid      (s_axi_arvalid),
  .s_axi_arready      (s_axi_arready),
  .s_axi_araddr       (s_axi_araddr),
  .s_axi_rvalid       (s_axi_rvalid),
  .s_axi_rready       (s_axi_rready),
  .s_axi_rdata        (s_axi_rdata),
  .s_axi_rresp        (s_axi_rresp),
  .qdr0_clk           (qdr0_clk),
  .qdr0_rd_en         (qdr0_rd_en),
  .qdr0_rd_addr       (qdr0_rd_addr),
  .qdr0_wr_en         (qdr0_wr_en),
  .qdr0_wr_addr       (qdr0_wr_addr),
  .qdr0_wr_data       (qdr0_wr_data),
  .qdr0_rd_data       (qdr0_rd_data),
  .qdr1_clk           (qdr1_clk),
  .qdr1_rd_en         (qdr1_rd_en),
  .qdr1_rd_addr       (qdr1_rd_addr),
  .qdr1_wr_en         (qdr1_wr_en),
  .qdr1_wr_addr       (qdr1_wr_addr),
  .qdr1_wr_data       (qdr1_wr_data),
  .qdr1_rd_data       (qdr1_rd_data),
  .scan_clk           (scan_clk),
  .test_mode          (test_mode),
  .scan_en            (scan_en),
  .scan_in            (scan_in),
  .scan_out           (scan_out)
);
