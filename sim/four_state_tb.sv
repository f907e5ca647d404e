// Control outputs after power-up, reset and sync, from unknown state, for the lane or the top (FOUR_STATE_CMS)
`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_HALF_PS = 469;
  localparam int SETTLE_PS = 100;
  localparam int ALIGN_EDGES = 19;
  localparam int RESET_AFTER_SYNC = 40;
  localparam int LIVE_EDGES = 48;
  localparam int REPORT_EDGES = 40 * 4;
  localparam int WATCHDOG_EDGES = 1000;

  logic checking = 1'b0;
  int   core_edge = 0;
  int   failures = 0;
  int   samples = 0;

`ifdef FOUR_STATE_CMS
  localparam int LANES = 8;

  `include "cms_instance.svh"

  // Control outputs of the top
  localparam int CONTROLS = 8 + 8 + 3 + 5 + 2 + 2 + 4 + 20;
  wire [CONTROLS-1:0] controls = {
    pclk, rpt_valid, axi_clk, qdr0_clk, qdr1_clk,
    s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp,
    qdr0_rd_en, qdr0_wr_en, qdr1_rd_en, qdr1_wr_en, scan_out
  };

  function automatic string control_name(input int bit_index);
    int i;
    i = CONTROLS - 1 - bit_index;
    if (i < 8) return $sformatf("lane%0d_pclk", 7 - i);
    i -= 8;
    if (i < 8) return $sformatf("lane%0d_rpt_valid", 7 - i);
    i -= 8;
    if (i < 3) return i == 0 ? "axi_clk" : i == 1 ? "qdr0_clk" : "qdr1_clk";
    i -= 3;
    if (i < 5) return i == 0 ? "s_axi_awready" : i == 1 ? "s_axi_wready" : i == 2 ? "s_axi_arready"
                    : i == 3 ? "s_axi_bvalid" : "s_axi_rvalid";
    i -= 5;
    if (i < 2) return $sformatf("s_axi_bresp[%0d]", 1 - i);
    i -= 2;
    if (i < 2) return $sformatf("s_axi_rresp[%0d]", 1 - i);
    i -= 2;
    if (i < 4) return i == 0 ? "qdr0_rd_en" : i == 1 ? "qdr0_wr_en" : i == 2 ? "qdr1_rd_en" : "qdr1_wr_en";
    i -= 4;
    return $sformatf("scan_out[%0d]", 19 - i);
  endfunction

  // Chip inputs: resets, sync and mode pins are known, data without a valid is unknown
  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      key_data[lane] = 'x;
      key_len[lane] = 'x;
    end
    s_axi_awaddr = 'x;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_araddr = 'x;
    qdr0_rd_data = 'x;
    qdr1_rd_data = 'x;
    scan_in = 'x;
  end

  task automatic release_resets();
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    lane_rst_n = '1;
  endtask

  // AXI4-Lite master on axi_clk
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(posedge axi_clk);
    #(SETTLE_PS);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    cycles = 0;
    while ((s_axi_awvalid || s_axi_wvalid || !s_axi_bvalid) && cycles < 64) begin
      @(posedge axi_clk);
      if (s_axi_bvalid === 1'b1 && !s_axi_awvalid && !s_axi_wvalid) begin
        break;
      end
      if (s_axi_awready === 1'b1) begin
        s_axi_awvalid <= 1'b0;
        s_axi_awaddr <= 'x;
      end
      if (s_axi_wready === 1'b1) begin
        s_axi_wvalid <= 1'b0;
        s_axi_wdata <= 'x;
        s_axi_wstrb <= 'x;
      end
      cycles++;
    end
    #(SETTLE_PS);
    s_axi_bready = 1'b0;
    if (cycles >= 64) begin
      $display("FAIL, the write to 0x%03h got no response", address);
      failures++;
    end else begin
      $display("write 0x%03h done, BRESP %b", address, s_axi_bresp);
    end
  endtask

  task automatic axi_read(input logic [11:0] address);
    int cycles;
    @(posedge axi_clk);
    #(SETTLE_PS);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    cycles = 0;
    while (cycles < 64) begin
      @(posedge axi_clk);
      if (s_axi_rvalid === 1'b1 && !s_axi_arvalid) begin
        break;
      end
      if (s_axi_arready === 1'b1) begin
        s_axi_arvalid <= 1'b0;
        s_axi_araddr <= 'x;
      end
      cycles++;
    end
    #(SETTLE_PS);
    s_axi_rready = 1'b0;
    if (cycles >= 64) begin
      $display("FAIL, the read of 0x%03h got no response", address);
      failures++;
    end else begin
      $display("read 0x%03h done, RRESP %b", address, s_axi_rresp);
    end
  endtask

  wire parser_clk = pclk[0];

`else
  localparam int LANES = 1;

  logic         core_clk = 1'b0;
  logic         sync = 1'b0;
  logic         core_rst = 1'b1;
  logic         sync_phase = 1'bx;
  logic [3:0]   rot_slot = 'x;
  logic         port_rst_n = 1'b0;
  logic [0:0]   key_valid = '0;
  logic [127:0] key_data [1];
  logic [15:0]  key_len [1];
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = 'x;
  wire          pclk;
  wire  [0:0]   rpt_valid;
  wire          bl_req_valid;
  wire          sk_req_valid;
  wire          key_drop;
  wire  [1:0]   scan_out;

  initial begin
    key_data[0] = 'x;
    key_len[0] = 'x;
  end

  // The answers are data, unknown here
  lucca_lane dut (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .sync_phase      (sync_phase),
    .rot_slot        (rot_slot),
    .pclk            (pclk),
    .qclk            (pclk),
    .port_rst_n      (port_rst_n),
    .key_valid       (key_valid[0]),
    .key_data        (key_data[0]),
    .key_len         (key_len[0]),
    .rpt_valid       (rpt_valid[0]),
    .rpt_data        (),
    .rpt_estimate    (),
    .rpt_new_flow    (),
    .rpt_heavy       (),
    .bl_req_valid    (bl_req_valid),
    .bl_req_index    (),
    .sk_req_valid    (sk_req_valid),
    .sk_req_index    (),
    .sk_req_len      (),
    .key_drop        (key_drop),
    .bl_rsp_old      ('x),
    .sk_rsp_estimate ('x),
    .sk_rsp_heavy    (1'bx),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Control outputs of the lane
  localparam int CONTROLS = 7;
  wire [CONTROLS-1:0] controls = {pclk, rpt_valid, bl_req_valid, sk_req_valid, key_drop, scan_out};

  function automatic string control_name(input int bit_index);
    case (bit_index)
      6: return "pclk";
      5: return "rpt_valid";
      4: return "bl_req_valid";
      3: return "sk_req_valid";
      2: return "key_drop";
      1: return "scan_out[1]";
      default: return "scan_out[0]";
    endcase
  endfunction

  // The top's side of the boundary: rot_slot two cycles ahead of a count that is unknown until the first
  // align event ends, sync_phase from edge S to edge S + 18, and the synchronized core reset
  int sync_at = -1;

  always @(posedge core_clk) begin
    #(SETTLE_PS);
    if (sync_at >= 0 && core_edge >= sync_at) begin
      sync_phase = core_edge < sync_at + ALIGN_EDGES - 1;
      if (core_edge == sync_at + ALIGN_EDGES - 2) begin
        rot_slot = 4'd0;
      end else if (!$isunknown(rot_slot)) begin
        rot_slot = rot_slot + 4'd1;
      end
    end
  end

  task automatic release_resets();
    core_rst = 1'b0;
    port_rst_n = 1'b1;
  endtask

  wire parser_clk = pclk;

`endif

  // Core clock and edge count
  always begin
    #(CORE_HALF_PS);
    core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    #(SETTLE_PS - 1);
    core_edge++;
  end

  task automatic wait_edges(input int count);
    repeat (count) @(posedge core_clk);
    #(SETTLE_PS);
  endtask

  // Every control output is sampled after both edges of the core clock while the check runs
  int reported [LANES];
  int requested = 0;
  int unknown_samples [CONTROLS];
  int first_unknown [CONTROLS];
  int last_unknown [CONTROLS];

  always @(core_clk) begin
    #(SETTLE_PS + 1);
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if (unknown_samples[i] == 0) begin
            first_unknown[i] = core_edge;
          end
          last_unknown[i] = core_edge;
          unknown_samples[i]++;
        end
      end
    end
  end

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_samples[i] = 0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_reports
    initial reported[lane] = 0;
    always @(posedge parser_clk) begin
      if (checking && rpt_valid[lane] === 1'b1) begin
        reported[lane]++;
      end
    end
  end

`ifndef FOUR_STATE_CMS
  // A request is held for a rotation, so rises are counted
  always @(posedge bl_req_valid) begin
    if (checking) begin
      requested++;
    end
  end
`endif

  int check_start;

  initial begin
    int sync_edge;

    // Power-up, then one sync pulse at least 20 edges before the resets are released. The top's core reset is
    // entered with the clock running, as the integration notes' reset sequence has it, so that the align window
    // is cleared before the pulse.
`ifdef FOUR_STATE_CMS
    core_rst_n = 1'b1;
    wait_edges(4);
    core_rst_n = 1'b0;
    wait_edges(6);
`else
    wait_edges(8);
`endif
    sync = 1'b1;
    sync_edge = core_edge + 1;
`ifndef FOUR_STATE_CMS
    sync_at = sync_edge;
`endif
    wait_edges(1);
    sync = 1'b0;
    while (core_edge < sync_edge + RESET_AFTER_SYNC) begin
      wait_edges(1);
    end
    checking = 1'b1;
    check_start = core_edge;
    $display("sync sampled at edge %0d, resets released at edge %0d, check starts", sync_edge, core_edge);
    release_resets();

    // One key in each lane once the lanes take keys, and one AXI write and read
    wait_edges(LIVE_EDGES);
    @(posedge parser_clk);
    #(SETTLE_PS);
    for (int lane = 0; lane < LANES; lane++) begin
      key_valid[lane] = 1'b1;
      key_data[lane] = {4{32'h1234_5678 + lane}};
      key_len[lane] = 16'd64 + lane;
    end
    @(posedge parser_clk);
    #(SETTLE_PS);
    for (int lane = 0; lane < LANES; lane++) begin
      key_valid[lane] = 1'b0;
      key_data[lane] = 'x;
      key_len[lane] = 'x;
    end
`ifdef FOUR_STATE_CMS
    axi_write(12'h008, 32'h0000_1000);
    axi_read(12'h004);
`endif
    wait_edges(REPORT_EDGES);
    judge();
  end

  // The sequence waits for the divided clocks, so a clock that never runs ends it here
  initial begin
    wait (core_edge >= WATCHDOG_EDGES);
    $display("FAIL, the sequence stopped before core edge %0d, waiting for a divided clock", WATCHDOG_EDGES);
    failures++;
    judge();
  end

  task automatic judge();
    checking = 1'b0;

    for (int i = CONTROLS - 1; i >= 0; i--) begin
      if (unknown_samples[i] != 0) begin
        $display("FAIL, %s is unknown in %0d of %0d samples, from core edge %0d to %0d", control_name(i),
                 unknown_samples[i], samples, first_unknown[i], last_unknown[i]);
        failures++;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (reported[lane] != 1) begin
        $display("FAIL, lane %0d reported %0d keys, expected 1", lane, reported[lane]);
        failures++;
      end
    end
`ifndef FOUR_STATE_CMS
    if (requested != 1) begin
      $display("FAIL, the lane issued %0d requests, expected 1", requested);
      failures++;
    end
`endif

    if (failures != 0) begin
      $display("FOUR-STATE SIM FAIL: %0d of the checks failed, %0d control outputs sampled %0d times from edge %0d",
               failures, CONTROLS, samples, check_start);
      $fatal(1);
    end
    $display("FOUR-STATE SIM PASS: %0d control outputs known in %0d samples from edge %0d, %0d key reports",
             CONTROLS, samples, check_start, LANES);
    $finish;
  endtask

endmodule
