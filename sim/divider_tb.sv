// Phases of the nine divided clocks after sync pulses and after scan shift, with scan exits that leave each
// value of the rotation count mod 4
`timescale 1ps/1ps

module divider_tb;

  localparam int CORE_HALF_PS = 469;
  localparam int SCAN_HALF_PS = 5000;
  localparam int SETTLE_PS = 100;
  localparam int ALIGN_EDGES = 19;
  localparam int CHECKED_EDGES = 32;
  localparam int MAX_EDGES = 4096;
  localparam int PORTS = 11;
  localparam int MAX_EXTRA_SHIFT = 2048;

  `include "cms_instance.svh"

  // Written by sim/simulate.py for the top at hand: rot_lead_probe reads the top's lead count (u_rotation's
  // rot_lead). The probe only steers the shift and names the count reached at each scan exit; every check is made
  // at the clock ports.
  `include "divider_probe.svh"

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

  function automatic string functional_edge(input int edge_number, input int first);
    return $sformatf("edge %0d (functional edge %0d)", edge_number, edge_number - first + 1);
  endfunction

  function automatic string core_cycles(input int count);
    if (count == 1) begin
      return "1 core cycle";
    end
    return $sformatf("%0d core cycles", count);
  endfunction

  // From the first functional edge after scan exit (first) to last: every quarter rise comes on an edge where
  // all three half ports rise, every high phase lasts its nominal length (one core cycle for the half clock, two
  // for the quarter clock) and no low phase is shorter than nominal. The ports are low when test_mode falls (checked
  // at the exit), so the level before the first edge is 0 and the low phase that the stop makes is not judged; a
  // phase that the window's end cuts is not judged either. Each port reports its first fault of each kind.
  task automatic check_after_scan(input string label, input int first, input int last);
    int   errors;
    int   nominal;
    int   start;
    int   length;
    int   off_half;
    bit   rise_reported;
    bit   length_reported;
    logic was;
    logic is_now;
    logic half_was;
    errors = 0;
    for (int port = 0; port < PORTS; port++) begin
      nominal = is_half(port) ? 1 : 2;
      start = -1;
      rise_reported = 1'b0;
      length_reported = 1'b0;
      for (int e = first; e <= last; e++) begin
        was = e == first ? 1'b0 : level[e - 1][port];
        is_now = level[e][port];
        // Icarus 13 reads $isunknown of a concatenation of automatic variables as 1, so the test is on the XOR
        if ((was ^ is_now) === 1'b1) begin
          // A quarter rise needs a rise of every half port on the same edge
          if (is_now && !is_half(port) && !rise_reported) begin
            off_half = -1;
            for (int half = 2; half >= 0; half--) begin
              half_was = e == first ? 1'b0 : level[e - 1][half];
              if (half_was !== 1'b0 || level[e][half] !== 1'b1) begin
                off_half = half;
              end
            end
            if (off_half >= 0) begin
              half_was = e == first ? 1'b0 : level[e - 1][off_half];
              $display("%s: FAIL, %s rises at %s, where %s does not rise (%b before the edge, %b after)", label,
                       port_name(port), functional_edge(e, first), port_name(off_half), half_was, level[e][off_half]);
              errors++;
              rise_reported = 1'b1;
            end
          end
          // The phase that this edge ends, if it started inside the window
          length = e - start;
          if (start >= 0 && !length_reported && was && length != nominal) begin
            $display("%s: FAIL, %s high for %s (%0d ps) from %s, nominal %s (%0d ps)", label, port_name(port),
                     core_cycles(length), length * 2 * CORE_HALF_PS, functional_edge(start, first),
                     core_cycles(nominal), nominal * 2 * CORE_HALF_PS);
            errors++;
            length_reported = 1'b1;
          end else if (start >= 0 && !length_reported && !was && length < nominal) begin
            $display("%s: FAIL, %s low for %s (%0d ps) from %s, nominal at least %s (%0d ps)", label,
                     port_name(port), core_cycles(length), length * 2 * CORE_HALF_PS, functional_edge(start, first),
                     core_cycles(nominal), nominal * 2 * CORE_HALF_PS);
            errors++;
            length_reported = 1'b1;
          end
          start = e;
        end
      end
    end
    failures += errors;
    if (errors == 0) begin
      $display("%s: from the first functional edge (%0d) to edge %0d every quarter rise comes with a half rise and no phase is off nominal",
               label, first, last);
    end
  endtask

  // The top's registers without a reset start as the cell models do (+start_zeros, +start_ones, +start_random) where
  // the top is RTL, in which they would otherwise start unknown while a netlist top's flops start known. The count is
  // never unknown on the chip, so an unknown count would stand for no state that the chip can be in.
  task automatic start_rtl_top();
`ifdef CMS_RTL
    bit zeros;
    bit ones;
    zeros = $test$plusargs("start_zeros");
    ones = $test$plusargs("start_ones");
    if (zeros || ones || $test$plusargs("start_random")) begin
      dut.u_rotation.rot_lead = zeros ? 4'h0 : ones ? 4'hf : $urandom;
      dut.u_rotation.rot_slot = zeros ? 4'h0 : ones ? 4'hf : $urandom;
      dut.u_rotation.rot = zeros ? 4'h0 : ones ? 4'hf : $urandom;
      dut.u_rotation.window_remaining = zeros ? 5'h00 : ones ? 5'h1f : $urandom;
      dut.u_rotation.holding = zeros ? 1'b0 : ones ? 1'b1 : $urandom;
      dut.u_rotation.rst_seen = zeros ? 1'b0 : ones ? 1'b1 : $urandom;
      dut.u_rotation.sync_phase_lead = zeros ? 1'b0 : ones ? 1'b1 : $urandom;
      dut.u_rotation.sync_phase = zeros ? 1'b0 : ones ? 1'b1 : $urandom;
      dut.u_rotation.align_start = zeros ? 1'b0 : ones ? 1'b1 : $urandom;
      $display("top RTL: the rotation registers start at rot_lead = %0d", dut.u_rotation.rot_lead);
    end
`endif
  endtask

  // Pseudo-random scan_in, so that a shifted chain can leave any count in a top netlist's chains
  logic [31:0] scan_state = 32'h2545F491;

  function automatic logic [19:0] next_scan_in();
    scan_state ^= scan_state << 13;
    scan_state ^= scan_state >> 17;
    scan_state ^= scan_state << 5;
    return scan_state[19:0];
  endfunction

  // One scan pattern, in the order of the integration notes (Entering and leaving shift): core_clk stopped low,
  // test_mode and scan_en raised, shift at scan_clk, scan_clk stopped low after a shift edge, scan_en and test_mode
  // lowered together. The shift gives at least min_cycles and then goes on until the top's lead count is at target
  // mod 4 (the count advances on every shift edge in the top's RTL and moves along its chain in a netlist). Where the
  // count cannot be read, it gives exactly min_cycles. Returns the cycles given and the count left at the exit.
  task automatic scan_pattern(input string label, input int min_cycles, input int target, output int cycles,
                              output logic [3:0] count);
    int shift_errors;
    bit reached;
    core_running = 1'b0;
    #(4 * CORE_HALF_PS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(SCAN_HALF_PS);
    shift_errors = 0;
    cycles = 0;
    reached = 1'b0;
    while (!reached) begin
      scan_in = next_scan_in();
      #(SCAN_HALF_PS);
      scan_clk = 1'b1;
      #(SETTLE_PS);
      if (clocks !== {PORTS{1'b1}} && shift_errors <= 4) begin
        $display("%s: FAIL, the bypassed clocks do not follow scan_clk high in cycle %0d (%b)", label, cycles,
                 clocks);
        shift_errors++;
      end
      #(SCAN_HALF_PS - SETTLE_PS);
      scan_clk = 1'b0;
      #(SETTLE_PS);
      if (clocks !== {PORTS{1'b0}} && shift_errors <= 4) begin
        $display("%s: FAIL, the bypassed clocks do not follow scan_clk low in cycle %0d (%b)", label, cycles,
                 clocks);
        shift_errors++;
      end
      cycles++;
      if (cycles >= min_cycles) begin
        reached = rot_lead_probe[1:0] === target[1:0];
        if (!reached && cycles >= min_cycles + MAX_EXTRA_SHIFT) begin
          $display("%s: FAIL, the rotation count did not reach %0d mod 4 in %0d shift cycles", label, target, cycles);
          shift_errors++;
          break;
        end
      end
    end
    failures += shift_errors;
    count = rot_lead_probe;
    #(SCAN_HALF_PS - SETTLE_PS);
    scan_in = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(SETTLE_PS);
    if (clocks !== {PORTS{1'b0}}) begin
      $display("%s: FAIL, clocks not low when test_mode falls (%b)", label, clocks);
      failures++;
    end else begin
      $display("%s: %0d shift cycles, rotation count at exit %0d (%0d mod 4), every clock low when test_mode falls",
               label, cycles, count, count[1:0]);
    end
    #(SCAN_HALF_PS);
  endtask

  initial begin
    int power_up_sync;
    int aligned_sync;
    int misaligned_sync;
    int scan_sync;
    int scan_exit;
    int shift_cycles;
    int sync_wait;
    int scan_exits;
    int cycles;
    int syncs;
    logic [3:0] count;
    logic [3:0] count_seen;
    bit [3:0] counts_left;
    string label;
    string left;

    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) begin
      shift_cycles = 64;
    end
    if (!$value$plusargs("sync_wait=%d", sync_wait)) begin
      sync_wait = 40;
    end
    if (!$value$plusargs("scan_exits=%d", scan_exits)) begin
      scan_exits = 4;
    end
    start_rtl_top();
    // No keys: the parser ports are driven low
    for (int lane = 0; lane < 8; lane++) begin
      key_data[lane] = '0;
      key_len[lane] = '0;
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

    // The probe must read a running count, or the scan exits below would be steered on a wrong value
    count_seen = rot_lead_probe;
    wait_edges(1);
    if (rot_lead_probe !== count_seen + 4'd1) begin
      $display("count probe: FAIL, it reads %b and then %b one core edge later, not a running count", count_seen,
               rot_lead_probe);
      failures++;
    end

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
    syncs = 3;

    // Scan patterns, each leaving the count at another value mod 4: both clocks are stopped low while the mode
    // changes, and core_clk starts again with core_rst_n high. The dividers follow the shifted count from the first
    // functional edge, and the pulse sync_wait edges later realigns them.
    counts_left = '0;
    for (int pattern = 0; pattern < scan_exits; pattern++) begin
      scan_pattern($sformatf("scan exit %0d", pattern + 1), shift_cycles, pattern % 4, cycles, count);
      label = $sformatf("after scan %0d (count %0d mod 4)", pattern + 1, count[1:0]);
      if ((^count[1:0]) !== 1'bx) begin
        counts_left[count[1:0]] = 1'b1;
      end
      scan_exit = core_edge + 1;
      core_running = 1'b1;
      wait_edges(sync_wait);
      pulse_sync(scan_sync);
      wait_until_edge(scan_sync + ALIGN_EDGES + CHECKED_EDGES + 8);
      syncs++;
      check_phases(label, scan_exit, core_edge, 1'b0);
      check_after_scan(label, scan_exit, core_edge);
      check_alignment({"sync ", label}, scan_sync, 1'b0);
      check_phases({"sync ", label}, scan_sync + ALIGN_EDGES, core_edge, 1'b1);
    end
    left = "";
    for (int value = 0; value < 4; value++) begin
      if (counts_left[value] && left.len() == 0) begin
        left = $sformatf("%0d", value);
      end else if (counts_left[value]) begin
        left = $sformatf("%s, %0d", left, value);
      end
    end
    if (scan_exits >= 4 && counts_left != 4'b1111) begin
      $display("scan exits: FAIL, the count left %s mod 4 only", left);
      failures++;
    end else begin
      $display("scan exits: %0d, leaving the count at %s mod 4", scan_exits, left);
    end

    if (failures != 0) begin
      $display("DIVIDER SIM FAIL: %0d of the checks failed", failures);
      $fatal(1);
    end
    left = {left, " mod 4"};
    $display("DIVIDER SIM PASS: %0d ports, %0d sync pulses, %0d scan exits (count %s), %0d core edges", PORTS, syncs,
             scan_exits, left, core_edge);
    $finish;
  end

endmodule
