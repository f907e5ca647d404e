// Phases of the nine divided clocks after sync pulses and after scan shift
`timescale 1ps/1ps

module divider_tb;

  localparam int CORE_HALF_PS = 469;
  localparam int SCAN_HALF_PS = 5000;
  localparam int SETTLE_PS = 100;
  localparam int ALIGN_EDGES = 19;
  localparam int CHECKED_EDGES = 32;
  localparam int MAX_EDGES = 4096;
  localparam int PORTS = 11;

  `include "cms_instance.svh"

  // Ports 0 to 2 carry the half clock, 3 to 10 the lanes' quarter clocks
  wire [PORTS-1:0] clocks = {pclk, axi_clk, qdr1_clk, qdr0_clk};

  function automatic string port_name(input int port);
    case (port)
      0: return "qdr0_clk";
      1: return "qdr1_clk";
      2: return "axi_clk";
      default: return $sformatf("lane%0d_pclk", port - 3);
    endcase
  endfunction

  function automatic bit is_half(input int port);
    return port < 3;
  endfunction

  // Level of every port just after each core edge
  logic             core_running = 1'b0;
  int               core_edge = 0;
  logic [PORTS-1:0] level [MAX_EDGES];
  int               failures = 0;

  always begin
    #(CORE_HALF_PS);
    core_clk = core_running ? ~core_clk : 1'b0;
  end

  always @(posedge core_clk) begin
    #(SETTLE_PS);
    if (core_edge < MAX_EDGES - 1) begin
      core_edge++;
    end
    level[core_edge] = clocks;
  end

  task automatic wait_edges(input int count);
    repeat (count) @(posedge core_clk);
    #(SETTLE_PS + 1);
  endtask

  task automatic wait_until_edge(input int edge_number);
    while (core_edge < edge_number) begin
      wait_edges(1);
    end
  endtask

  // A pulse set after edge e is sampled at edge e + 1, which is returned as S
  task automatic pulse_sync(output int sampled_at);
    sync = 1'b1;
    sampled_at = core_edge + 1;
    wait_edges(1);
    sync = 1'b0;
  endtask

  function automatic string levels_around(input int port, input int edge_number);
    string text;
    text = "";
    for (int e = edge_number - 3; e <= edge_number + 2; e++) begin
      text = {text, $sformatf("%b", level[e][port])};
    end
    return text;
  endfunction

  function automatic logic expected_level(input int port, input int edges_after_rise);
    return is_half(port) ? !edges_after_rise[0] : (edges_after_rise % 4 < 2);
  endfunction

  // Every port rises at S + 19 and keeps the nominal phase for the edges after it. After power-up the count
  // is unknown until the first align event ends, so the ports may be unknown before that rise.
  task automatic check_alignment(input string label, input int sampled_at, input bit from_unknown);
    int rise;
    int errors;
    rise = sampled_at + ALIGN_EDGES;
    errors = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (!(level[rise - 1][port] === 1'b0 || from_unknown && $isunknown(level[rise - 1][port]))
          || level[rise][port] !== 1'b1) begin
        $display("%s: FAIL, %s does not rise at edge S + %0d (levels at S + %0d to S + %0d: %s)", label,
                 port_name(port), ALIGN_EDGES, ALIGN_EDGES - 3, ALIGN_EDGES + 2, levels_around(port, rise));
        errors++;
        continue;
      end
      for (int k = 0; k < CHECKED_EDGES; k++) begin
        if (level[rise + k][port] !== expected_level(port, k)) begin
          $display("%s: FAIL, %s is %b at edge S + %0d, out of phase with the rise at S + %0d", label,
                   port_name(port), level[rise + k][port], ALIGN_EDGES + k, ALIGN_EDGES);
          errors++;
          break;
        end
      end
    end
    failures += errors;
    if (errors == 0) begin
      $display("%s: all %0d ports rise at edge S + %0d (S = %0d) and keep their phase for %0d edges", label, PORTS,
               ALIGN_EDGES, sampled_at, CHECKED_EDGES);
    end
  endtask

  // Known levels, the same level on the ports of one divider kind, and no phase shorter than nominal.
  // A phase cut by either end of the window is not judged.
  task automatic check_phases(input string label, input int first, input int last, input bit judge_length);
    int start;
    int errors;
    errors = 0;
    for (int e = first; e <= last; e++) begin
      if ($isunknown(level[e])) begin
        $display("%s: FAIL, unknown clock at edge %0d (%b)", label, e, level[e]);
        errors++;
      end else if (level[e][2:0] != {3{level[e][0]}} || level[e][10:3] != {8{level[e][3]}}) begin
        for (int port = 1; port < PORTS; port++) begin
          if (port != 3 && level[e][port] != level[e][is_half(port) ? 0 : 3]) begin
            $display("%s: FAIL, %s disagrees with %s at edge %0d (%b)", label, port_name(port),
                     port_name(is_half(port) ? 0 : 3), e, level[e]);
          end
        end
        errors++;
      end
      if (errors > 4) begin
        break;
      end
    end
    if (judge_length) begin
      for (int port = 0; port < PORTS && errors == 0; port++) begin
        int nominal;
        nominal = is_half(port) ? 1 : 2;
        start = first;
        for (int e = first + 1; e <= last; e++) begin
          if (level[e][port] != level[e - 1][port]) begin
            if (start != first && level[e - 1][port] && e - start != nominal) begin
              $display("%s: FAIL, %s high for %0d edges from edge %0d, nominal %0d", label, port_name(port),
                       e - start, start, nominal);
              errors++;
            end else if (start != first && !level[e - 1][port] && e - start < nominal) begin
              $display("%s: FAIL, %s low for %0d edges from edge %0d, nominal at least %0d", label,
                       port_name(port), e - start, start, nominal);
              errors++;
            end
            start = e;
          end
        end
      end
    end
    failures += errors;
  endtask

  initial begin
    int power_up_sync;
    int aligned_sync;
    int misaligned_sync;
    int scan_sync;
    int scan_exit;
    int shift_cycles;
    int shift_errors;
    int sync_wait;

    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      shift_cycles = 64;
    end
    if (!$value$plusargs("sync_wait=%d", sync_wait)) begin
      sync_wait = 40;
    end

    // Power-up from the start state of the cell models, and the sync pulse of the reset sequence while core
    // reset is held. The pulse comes sync_wait edges after the clock starts, as again after scan shift.
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_running = 1'b1;
    wait_edges(sync_wait);
    pulse_sync(power_up_sync);
    wait_until_edge(power_up_sync + 40);
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    lane_rst_n = '1;
    wait_until_edge(power_up_sync + ALIGN_EDGES + CHECKED_EDGES + 8);
    check_alignment("power-up sync", power_up_sync, 1'b1);
    check_phases("power-up sync", power_up_sync + ALIGN_EDGES, core_edge, 1'b1);

    // A pulse for the running phase changes nothing: rot becomes 0 at S + 3 anyway
    wait_until_edge(power_up_sync + ALIGN_EDGES + 64 - 4);
    pulse_sync(aligned_sync);
    wait_until_edge(aligned_sync + ALIGN_EDGES + CHECKED_EDGES + 8);
    check_alignment("aligned sync", aligned_sync, 1'b0);
    check_phases("aligned sync", power_up_sync + ALIGN_EDGES, core_edge, 1'b1);

    // A pulse for another phase holds the clocks low and restarts them together
    wait_until_edge(aligned_sync + ALIGN_EDGES + 48 + 4);
    pulse_sync(misaligned_sync);
    wait_until_edge(misaligned_sync + ALIGN_EDGES + CHECKED_EDGES + 8);
    check_alignment("misaligned sync", misaligned_sync, 1'b0);
    check_phases("misaligned sync", aligned_sync + ALIGN_EDGES, core_edge, 1'b1);

    // Scan shift: both clocks are stopped low while the mode changes. A short shift is enough to load the
    // rotation registers with the values of the flops ahead of them in their chains.
    core_running = 1'b0;
    #(4 * CORE_HALF_PS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #(SCAN_HALF_PS);
    shift_errors = 0;
    for (int t = 0; t < shift_cycles; t++) begin
      #(SCAN_HALF_PS);
      scan_clk = 1'b1;
      #(SETTLE_PS);
      if (clocks !== {PORTS{1'b1}}) begin
        $display("scan shift: FAIL, the bypassed clocks do not follow scan_clk high in cycle %0d (%b)", t, clocks);
        shift_errors++;
      end
      #(SCAN_HALF_PS - SETTLE_PS);
      scan_clk = 1'b0;
      #(SETTLE_PS);
      if (clocks !== {PORTS{1'b0}}) begin
        $display("scan shift: FAIL, the bypassed clocks do not follow scan_clk low in cycle %0d (%b)", t, clocks);
        shift_errors++;
      end
      if (shift_errors > 4) begin
        break;
      end
    end
    failures += shift_errors;
    #(SCAN_HALF_PS);
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(SETTLE_PS);
    if (clocks !== {PORTS{1'b0}}) begin
      $display("scan exit: FAIL, clocks not low when test_mode falls (%b)", clocks);
      failures++;
    end else begin
      $display("scan exit: %0d shift cycles, every clock low when test_mode falls", shift_cycles);
    end
    #(SCAN_HALF_PS);

    // The dividers follow the shifted count from the first functional edge, and a sync realigns them
    scan_exit = core_edge + 1;
    core_running = 1'b1;
    wait_edges(sync_wait);
    check_phases("after scan", scan_exit, core_edge, 1'b0);
    pulse_sync(scan_sync);
    wait_until_edge(scan_sync + ALIGN_EDGES + CHECKED_EDGES + 8);
    check_alignment("sync after scan", scan_sync, 1'b0);
    check_phases("sync after scan", scan_exit, core_edge, 1'b0);
    check_phases("sync after scan", scan_sync + ALIGN_EDGES, core_edge, 1'b1);

    if (failures != 0) begin
      $display("DIVIDER SIM FAIL: %0d of the checks failed", failures);
      $fatal(1);
    end
    $display("DIVIDER SIM PASS: %0d ports, 4 sync pulses, %0d core edges", PORTS, core_edge);
    $finish;
  end

endmodule
