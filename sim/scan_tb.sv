// Scan shift through every chain of the lane netlist, or of the top netlist with its lanes (SCAN_CMS)
`timescale 1ps/1ps

module scan_tb;

  localparam int SHIFT_HALF_PS = 5000;
  localparam int MARGIN = 256;
  localparam int SIGNATURE_BITS = 96;
  localparam int MAX_CYCLES = 16384;

`ifdef SCAN_CMS
  localparam int CHAINS = 20;

  `include "cms_instance.svh"

  // The root mux takes scan_clk in test mode, and core_clk stays stopped low
  task automatic shift_clock(input logic level);
    scan_clk = level;
  endtask
`else
  localparam int CHAINS = 2;

  logic        core_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  wire  [1:0]  scan_out;
  wire         pclk;

  // The top wires pclk back into qclk, so the bench does the same
  lucca_lane dut (
    .core_clk        (core_clk),
    .core_rst        (1'b0),
    .sync_phase      (1'b0),
    .rot_slot        (4'd0),
    .pclk            (pclk),
    .qclk            (pclk),
    .port_rst_n      (1'b1),
    .key_valid       (1'b0),
    .key_data        ('0),
    .key_len         ('0),
    .rpt_valid       (),
    .rpt_data        (),
    .rpt_estimate    (),
    .rpt_new_flow    (),
    .rpt_heavy       (),
    .bl_req_valid    (),
    .bl_req_index    (),
    .sk_req_valid    (),
    .sk_req_index    (),
    .sk_req_len      (),
    .key_drop        (),
    .bl_rsp_old      ('0),
    .sk_rsp_estimate ('0),
    .sk_rsp_heavy    (1'b0),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // In test mode the lane's core_clk carries the scan clock
  task automatic shift_clock(input logic level);
    core_clk = level;
  endtask
`endif

  // Outputs are kept in four states, so an unknown scan_out never matches
  bit   stream_in [CHAINS][MAX_CYCLES];
  logic stream_out [CHAINS][MAX_CYCLES];
  int length [CHAINS];
  bit inverted [CHAINS];
  bit found [CHAINS];
  logic [31:0] random_state = 32'h2545F491;

  // The pattern is a random head and then zeros, so that the chains stop toggling once the head has passed
  function automatic bit next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  function automatic string polarity_name(input bit polarity);
    return polarity ? "inverted" : "not inverted";
  endfunction

  initial begin
    int lane_flops;
    int top_flops;
    int cycles;
    int failures;
    int sum;
    bit agrees;
    logic polarity;

    failures = 0;
    top_flops = 0;
    if (!$value$plusargs("lane_flops=%d", lane_flops)) begin
      $display("SCAN SIM FAIL: no +lane_flops");
      $fatal(1);
    end
`ifdef SCAN_CMS
    if (!$value$plusargs("top_flops=%d", top_flops)) begin
      $display("SCAN SIM FAIL: no +top_flops");
      $fatal(1);
    end
`endif

    // The stitch shares the flops of a level evenly among its chains. A chain more than a quarter over its
    // share is reported as never repeating its input.
    cycles = ((lane_flops + 1) / 2 > (top_flops + 3) / 4 ? (lane_flops + 1) / 2 : (top_flops + 3) / 4) * 5 / 4 + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SIM FAIL: %0d shift cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end

`ifdef SCAN_CMS
    // Resets released and the sync and key ports low, as the chip holds them during shift
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    lane_rst_n = '1;
    for (int lane = 0; lane < 8; lane++) begin
      key_data[lane] = '0;
      key_len[lane] = '0;
    end
`endif

    // Test mode is set while both clocks are stopped low
    #(SHIFT_HALF_PS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SHIFT_HALF_PS);

    // Shift: sample each scan_out while the clock is low, then drive the next bit
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream_out[chain][t] = scan_out[chain];
        stream_in[chain][t] = t < SIGNATURE_BITS ? next_bit() : 1'b0;
        scan_in[chain] = stream_in[chain][t];
      end
      #(SHIFT_HALF_PS);
      shift_clock(1'b1);
      #(SHIFT_HALF_PS);
      shift_clock(1'b0);
    end
    $display("shifted %0d cycles into %0d chains", cycles, CHAINS);

    // The delay at which every later output bit repeats the input, maybe inverted
    for (int chain = 0; chain < CHAINS; chain++) begin
      found[chain] = 1'b0;
      for (int delay = 0; delay <= cycles - MARGIN && !found[chain]; delay++) begin
        polarity = stream_out[chain][delay] ^ stream_in[chain][0];
        agrees = !$isunknown(polarity);
        for (int t = delay; t < cycles && agrees; t++) begin
          if (stream_out[chain][t] !== (stream_in[chain][t - delay] ^ polarity)) begin
            agrees = 1'b0;
          end
        end
        if (agrees) begin
          found[chain] = 1'b1;
          length[chain] = delay;
          inverted[chain] = polarity;
        end
      end

      if (!found[chain]) begin
        int ones;
        int unknown;
        ones = 0;
        unknown = 0;
        for (int t = cycles - MARGIN; t < cycles; t++) begin
          ones += stream_out[chain][t] === 1'b1;
          unknown += $isunknown(stream_out[chain][t]);
        end
        $display("chain %0d: FAIL, scan_out[%0d] never repeats scan_in[%0d] (last %0d bits: %0d ones, %0d unknown)",
                 chain, chain, chain, MARGIN, ones, unknown);
        failures++;
      end else if (inverted[chain] != length[chain][0]) begin
        $display("chain %0d: FAIL, %0d flops but output %s", chain, length[chain], polarity_name(inverted[chain]));
        failures++;
      end else begin
        $display("chain %0d: %0d flops, output %s", chain, length[chain], polarity_name(inverted[chain]));
      end
    end

    // Every scan flop of a level sits in exactly one of its chains
    for (int lane = 0; lane < CHAINS / 2 && lane < 8; lane++) begin
      if (found[2 * lane] && found[2 * lane + 1]) begin
        sum = length[2 * lane] + length[2 * lane + 1];
        if (sum != lane_flops) begin
          $display("lane %0d: FAIL, chains hold %0d flops, the lane netlist has %0d scan flops", lane, sum, lane_flops);
          failures++;
        end
      end
    end
`ifdef SCAN_CMS
    sum = 0;
    for (int chain = 16; chain < 20; chain++) begin
      sum += found[chain] ? length[chain] : 0;
    end
    if (sum != top_flops) begin
      $display("top: FAIL, chains 16 to 19 hold %0d flops, the top netlist has %0d scan flops", sum, top_flops);
      failures++;
    end
`endif

    if (failures != 0) begin
      $display("SCAN SIM FAIL: %0d of the checks failed", failures);
      $fatal(1);
    end
    if (top_flops != 0) begin
      $display("SCAN SIM PASS: %0d chains, lane %0d scan flops, top %0d scan flops", CHAINS, lane_flops, top_flops);
    end else begin
      $display("SCAN SIM PASS: %0d chains, lane %0d scan flops", CHAINS, lane_flops);
    end
    $finish;
  end

endmodule
