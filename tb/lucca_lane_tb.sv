// Testbench of one lucca_lane at its boundary with the top; the bench plays the top's rotation, align events and answers
module lucca_lane_tb;
  import lucca_tb_pkg::*;

  localparam int BLOOM_INDEX = 17;
  localparam int SKETCH_INDEX = 21;
  localparam int ANSWER_ROTATIONS = 4;

  // Top side of the boundary
  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic sync_phase = 1'b0;
  logic [3:0] rot_slot = 4'd2;
  logic pclk;
  logic qclk;
  logic [GROUPS-1:0] bl_rsp_old = '0;
  logic [31:0] sk_rsp_estimate = 32'h0;
  logic sk_rsp_heavy = 1'b0;
  logic bl_req_valid;
  logic [BLOOM_INDEX*GROUPS-1:0] bl_req_index;
  logic sk_req_valid;
  logic [2*SKETCH_INDEX-1:0] sk_req_index;
  logic [15:0] sk_req_len;
  logic key_drop;

  // Parser side
  logic port_rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [127:0] key_data = 128'h0;
  logic [15:0] key_len = 16'h0;
  logic rpt_valid;
  logic [127:0] rpt_data;
  logic [31:0] rpt_estimate;
  logic rpt_new_flow;
  logic rpt_heavy;

  // Test pins, held in the functional mode
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  logic [1:0] scan_out;

  // The top wires pclk back into qclk
  assign qclk = pclk;

  lucca_lane dut (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .sync_phase      (sync_phase),
    .rot_slot        (rot_slot),
    .pclk            (pclk),
    .qclk            (qclk),
    .port_rst_n      (port_rst_n),
    .key_valid       (key_valid),
    .key_data        (key_data),
    .key_len         (key_len),
    .rpt_valid       (rpt_valid),
    .rpt_data        (rpt_data),
    .rpt_estimate    (rpt_estimate),
    .rpt_new_flow    (rpt_new_flow),
    .rpt_heavy       (rpt_heavy),
    .bl_req_valid    (bl_req_valid),
    .bl_req_index    (bl_req_index),
    .sk_req_valid    (sk_req_valid),
    .sk_req_index    (sk_req_index),
    .sk_req_len      (sk_req_len),
    .key_drop        (key_drop),
    .bl_rsp_old      (bl_rsp_old),
    .sk_rsp_estimate (sk_rsp_estimate),
    .sk_rsp_heavy    (sk_rsp_heavy),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Verdict and watchdog
  string test_name = "boundary";
  int errors = 0;
  longint watchdog_edges = 20000;

  function automatic void fail(input string rule, input string message);
    errors++;
    if (errors <= 25) begin
      $display("error: %s: %s (core edge %0d, rot %0d)", rule, message, edge_count, rot);
    end
    if (errors == 25) begin
      $display("BENCH FAIL: %s stopped after %0d failed checks", test_name, errors);
      $finish;
    end
  endfunction

  localparam longint RESET_SETTLE = 24;

  // Core clock; the period comes from +period_ns
  real period_ns = 0.938;
  longint edge_count = 0;
  event tick;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.938;
    end
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // The top's count in this cycle and the next. rot_slot carries the count two cycles ahead, and the
  // lane's registered copy follows the top's count.
  int rot = 0;
  int rot_next = 1;
  int rot_before = 0;
  longint rotation = 0;
  bit pclk_before = 1'b0;
  longint quarter = 0;

  // Align event of a pulse sampled at edge pulse_edge
  longint pulse_edge = -1000;
  bit pulse_wanted = 1'b0;
  int pulse_rot = 0;
  int align_events = 0;

  function automatic bit in_event(input longint core_edge);
    return core_edge >= pulse_edge + 1 && core_edge <= pulse_edge + 18;
  endfunction

  // Keys in flight, in capture order
  typedef struct {
    logic [127:0] key;
    logic [15:0] length;
    longint capture;
    longint issue;
    bit answered;
    logic [GROUPS-1:0] old_bits;
    logic [31:0] estimate;
    bit heavy;
  } record_t;

  record_t records [int];
  int next_record = 0;
  int in_flight [$];
  int issue_of [longint];
  longint last_capture_rotation = -1;
  bit live = 1'b0;

  // Resets as the lane samples them
  bit core_held = 1'b1;
  longint core_release_edge = -1;
  int core_resets = 0;
  bit port_sync1 = 1'b0;
  bit port_sync2 = 1'b0;
  bit lane_held = 1'b1;
  int lane_resets = 0;

  // Requests that a reset may or may not cancel, by issue rotation
  record_t optional_requests [longint];

  // The last second key of each rotation, by the rotation that would issue it, and the capture
  // rotation of each second key
  record_t second_keys [longint];
  longint second_rotation [logic [127:0]];

  // Answers per issue rotation, as the top drives them four rotations later
  typedef struct {
    logic [GROUPS-1:0] old_bits;
    logic [31:0] estimate;
    bit heavy;
  } answer_t;

  answer_t answers [longint];

  // Request registers as last seen
  bit request_seen = 1'b0;
  logic request_valid_before = 1'b0;
  logic [BLOOM_INDEX*GROUPS-1:0] bloom_before;
  logic [2*SKETCH_INDEX-1:0] sketch_before;
  logic [15:0] length_before;

  // Stimulus
  typedef struct {
    logic [127:0] key;
    logic [15:0] length;
  } planned_t;

  planned_t plan [longint];
  int traffic_percent = 0;
  bit driven = 1'b0;

  // Tallies
  longint keys_captured = 0;
  longint drops_expected = 0;
  longint drops_optional = 0;
  longint drops_seen = 0;
  longint requests_checked = 0;
  longint reports_checked = 0;
  longint answers_given = 0;

  function automatic logic [15:0] short_length();
    return 16'($urandom_range(1500, 40));
  endfunction

  // A key flushed or refused gives one key_drop pulse
  function automatic void drop_all_in_flight();
    int id;
    while (in_flight.size() > 0) begin
      id = in_flight.pop_front();
      if (issue_of.exists(records[id].issue) && issue_of[records[id].issue] == id) begin
        issue_of.delete(records[id].issue);
      end
      records.delete(id);
      drops_expected++;
    end
  endfunction

  // A lane reset flushes every key in flight. Keys not yet issued may still send their request,
  // and whether a flushed key gives a key_drop pulse is free.
  function automatic void flush_for_lane_reset();
    int id;
    while (in_flight.size() > 0) begin
      id = in_flight.pop_front();
      if (records[id].issue > rotation || (records[id].issue == rotation && rot == 0)) begin
        optional_requests[records[id].issue] = records[id];
      end
      if (issue_of.exists(records[id].issue) && issue_of[records[id].issue] == id) begin
        issue_of.delete(records[id].issue);
      end
      records.delete(id);
      drops_optional++;
    end
  endfunction

  // Core reset clears the lane's core side on its first edge, so keys in flight, requests not yet
  // issued and drop pulses not yet given are lost
  function automatic void flush_for_core_reset();
    int id;
    while (in_flight.size() > 0) begin
      id = in_flight.pop_front();
      if (issue_of.exists(records[id].issue) && issue_of[records[id].issue] == id) begin
        issue_of.delete(records[id].issue);
      end
      records.delete(id);
    end
    if (drops_seen < drops_expected) begin
      drops_optional += drops_expected - drops_seen;
      drops_expected = drops_seen;
    end
  endfunction

  function automatic void capture(input longint core_edge);
    record_t record;
    keys_captured++;
    if (!live || lane_held) begin
      return;
    end
    record.key = key_data;
    record.length = key_len;
    if (in_event(core_edge) || last_capture_rotation == rotation) begin
      drops_expected++;
      if (!in_event(core_edge)) begin
        second_keys[rotation + 1] = record;
        second_rotation[key_data] = rotation;
      end
      return;
    end
    last_capture_rotation = rotation;
    record.capture = quarter;
    record.issue = rotation + 1;
    record.answered = 1'b0;
    records[next_record] = record;
    in_flight.push_back(next_record);
    issue_of[record.issue] = next_record;
    next_record++;
  endfunction

  // Report registers after quarter edge 'quarter'. A key whose report edge is S + 1 may report or be
  // dropped, and one whose report edge is the first edge of a core reset may report or be lost.
  localparam int REPORT_DUE = 0;
  localparam int REPORT_OR_DROP = 1;
  localparam int REPORT_OR_LOSE = 2;

  function automatic void check_report(input int loss);
    int id;
    record_t record;
    if (in_flight.size() > 0 && records[in_flight[0]].capture + REPORT_LATENCY < quarter) begin
      fail("interface, Parser ports", $sformatf("key %032h captured at quarter %0d missed its report", records[in_flight[0]].key, records[in_flight[0]].capture));
      records.delete(in_flight.pop_front());
    end
    if (in_flight.size() > 0 && records[in_flight[0]].capture + REPORT_LATENCY == quarter) begin
      id = in_flight.pop_front();
      record = records[id];
      records.delete(id);
      if (!rpt_valid && loss == REPORT_OR_DROP) begin
        drops_expected++;
        return;
      end
      if (!rpt_valid && loss == REPORT_OR_LOSE) begin
        return;
      end
      if (!rpt_valid) begin
        fail("interface, Parser ports", $sformatf("no report at L = %0d for key %032h", REPORT_LATENCY, record.key));
        return;
      end
      if (!record.answered) begin
        fail("bench", "a key reports before the bench answered it");
        return;
      end
      if (rpt_data !== record.key) begin
        fail("interface, Parser ports", $sformatf("reports key %032h, expected %032h", rpt_data, record.key));
      end
      if (rpt_estimate !== record.estimate || rpt_heavy !== record.heavy) begin
        fail("interface, Lane and top boundary", $sformatf("reports estimate %h heavy %0d, the top answered %h and %0d",
             rpt_estimate, rpt_heavy, record.estimate, record.heavy));
      end
      if (rpt_new_flow !== !(&record.old_bits)) begin
        fail("interface, Table behaviour", $sformatf("reports new_flow %0d for old bits %b", rpt_new_flow, record.old_bits));
      end
      reports_checked++;
    end else if (rpt_valid !== 1'b0 && second_rotation.exists(rpt_data)) begin
      fail("interface, Parser ports", $sformatf("reports key %032h, the second key captured in rotation %0d, which must be dropped",
           rpt_data, second_rotation[rpt_data]));
    end else if (rpt_valid !== 1'b0) begin
      fail("interface, Parser ports", $sformatf("reports key %032h with no key due", rpt_data));
    end
  endfunction

  // Request registers at the edge where rot becomes 1, which carry the key taken in the previous rotation
  function automatic void check_request(input longint core_edge);
    record_t record;
    bit expected;
    bit optional;
    expected = issue_of.exists(rotation);
    optional = !expected && optional_requests.exists(rotation);
    if (expected) begin
      optional_requests.delete(rotation);
    end
    if (optional) begin
      record = optional_requests[rotation];
      optional_requests.delete(rotation);
      if (bl_req_valid !== sk_req_valid) begin
        fail("interface, Lane and top boundary", $sformatf("request valid %0d %0d in rotation %0d", bl_req_valid, sk_req_valid, rotation));
      end else if (bl_req_valid === 1'b1 && !second_issued()) begin
        check_indices(record);
      end
    end else if (!in_event(core_edge)) begin
      if ((bl_req_valid !== expected || sk_req_valid !== expected) && !(bl_req_valid === 1'b1 && second_issued())) begin
        fail("interface, Lane and top boundary", $sformatf("request valid %0d %0d in rotation %0d, expected %0d", bl_req_valid, sk_req_valid, rotation, expected));
      end
      if (expected) begin
        check_indices(records[issue_of[rotation]]);
      end
    end
    second_keys.delete(rotation);
    request_seen = 1'b1;
  endfunction

  function automatic bit indices_match(input record_t record);
    for (int h = 0; h < GROUPS; h++) begin
      if (bl_req_index[BLOOM_INDEX*h +: BLOOM_INDEX] !== BLOOM_INDEX'(crc32(h, 32'h0, record.key))) begin
        return 1'b0;
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (sk_req_index[SKETCH_INDEX*j +: SKETCH_INDEX] !== SKETCH_INDEX'(crc32(GROUPS + j, 32'h0, record.key))) begin
        return 1'b0;
      end
    end
    return sk_req_len === record.length;
  endfunction

  // A request that carries a second key of the previous rotation
  function automatic bit second_issued();
    if (!second_keys.exists(rotation) || !indices_match(second_keys[rotation])) begin
      return 1'b0;
    end
    fail("interface, Parser ports", $sformatf("rotation %0d issues key %032h, the second key captured in rotation %0d, which must be dropped",
         rotation, second_keys[rotation].key, rotation - 1));
    return 1'b1;
  endfunction

  function automatic void check_indices(input record_t record);
    for (int h = 0; h < GROUPS; h++) begin
      if (bl_req_index[BLOOM_INDEX*h +: BLOOM_INDEX] !== BLOOM_INDEX'(crc32(h, 32'h0, record.key))) begin
        fail("interface, Lane and top boundary", $sformatf("bloom index %0d is %05h for key %032h, expected %05h", h,
             bl_req_index[BLOOM_INDEX*h +: BLOOM_INDEX], record.key, BLOOM_INDEX'(crc32(h, 32'h0, record.key))));
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (sk_req_index[SKETCH_INDEX*j +: SKETCH_INDEX] !== SKETCH_INDEX'(crc32(GROUPS + j, 32'h0, record.key))) begin
        fail("interface, Lane and top boundary", $sformatf("sketch index %0d is %06h for key %032h, expected %06h", j,
             sk_req_index[SKETCH_INDEX*j +: SKETCH_INDEX], record.key, SKETCH_INDEX'(crc32(GROUPS + j, 32'h0, record.key))));
      end
    end
    if (sk_req_len !== record.length) begin
      fail("interface, Lane and top boundary", $sformatf("request length %0d, expected %0d", sk_req_len, record.length));
    end
    requests_checked++;
  endfunction

  // Between issue edges the request registers hold
  function automatic void check_request_hold(input bit issue_edge);
    if (request_seen && !issue_edge) begin
      if (bl_req_valid !== request_valid_before || sk_req_valid !== request_valid_before) begin
        fail("interface, Lane and top boundary", "request valid changes away from the edge where rot becomes 1");
      end else if (bl_req_valid && (bl_req_index !== bloom_before || sk_req_index !== sketch_before || sk_req_len !== length_before)) begin
        fail("interface, Lane and top boundary", "request indices change away from the edge where rot becomes 1");
      end
    end
    request_valid_before = bl_req_valid;
    bloom_before = bl_req_index;
    sketch_before = sk_req_index;
    length_before = sk_req_len;
  endfunction

  // The top's answer registers load at the edge where rot becomes 3, four rotations after the issue
  function automatic void give_answers();
    answer_t answer;
    longint issue;
    issue = rotation - ANSWER_ROTATIONS;
    answer.old_bits = $urandom_range(1) ? '1 : GROUPS'($urandom());
    answer.estimate = $urandom();
    answer.heavy = 1'($urandom());
    if (issue_of.exists(issue)) begin
      records[issue_of[issue]].old_bits = answer.old_bits;
      records[issue_of[issue]].estimate = answer.estimate;
      records[issue_of[issue]].heavy = answer.heavy;
      records[issue_of[issue]].answered = 1'b1;
      issue_of.delete(issue);
      answers_given++;
    end
    bl_rsp_old = answer.old_bits;
    sk_rsp_estimate = answer.estimate;
    sk_rsp_heavy = answer.heavy;
  endfunction

  function automatic void drive_key();
    bit valid;
    longint stale;
    valid = 1'b0;
    // plans for quarters that an align event cut out are given up
    while (plan.first(stale) && stale <= quarter) begin
      plan.delete(stale);
    end
    if (plan.exists(quarter + 1)) begin
      key_data = plan[quarter + 1].key;
      key_len = plan[quarter + 1].length;
      plan.delete(quarter + 1);
      valid = 1'b1;
    end else if (traffic_percent > 0 && $urandom_range(99) < traffic_percent) begin
      key_data = random_key();
      key_len = short_length();
      valid = 1'b1;
    end else begin
      key_data = random_key();
      key_len = 16'($urandom());
    end
    key_valid = valid;
    driven = valid;
  endfunction

  // One step at every falling edge, after the rising edge numbered edge_count
  function automatic void engine_step();
    longint core_edge;
    bit quarter_edge;
    bit issue_edge;
    bit core_reset_edge;
    int loss;
    core_edge = edge_count;
    rot = rot_next;
    rot_next = int'(rot_slot);

    // Core reset acts on the first edge that samples it high. Keys count again from the first
    // rotation start at least 14 edges after the first edge that samples it low, where the hold
    // counter has reached 15.
    core_reset_edge = 1'b0;
    if (core_rst && !core_held) begin
      core_held = 1'b1;
      core_reset_edge = 1'b1;
      core_resets++;
      live = 1'b0;
    end else if (!core_rst && core_held) begin
      core_held = 1'b0;
      core_release_edge = core_edge;
    end
    if (!core_held && !live && core_release_edge >= 0 && rot == 0 && core_edge >= core_release_edge + 14) begin
      live = 1'b1;
    end

    // Divided clock and rotation
    quarter_edge = pclk && !pclk_before;
    pclk_before = pclk;
    if (core_edge > 4 && pclk !== (rot % 4 < 2)) begin
      fail("interface, Clocks and the rotation", $sformatf("pclk is %0d with rot %0d", pclk, rot));
    end
    if (rot == 0 && rot_before != 0) begin
      rotation++;
    end
    issue_edge = rot == 1 && rot_before == 0;

    // Outputs are judged once the core reset has acted
    if (quarter_edge) begin
      quarter = 4 * rotation + rot / 4;

      // Lane reset takes effect at the second quarter edge that samples it low and ends at the
      // second that samples it high
      port_sync2 = port_sync1;
      port_sync1 = port_rst_n;
      if (!port_sync2 && !lane_held) begin
        lane_held = 1'b1;
        lane_resets++;
        flush_for_lane_reset();
      end else if (port_sync2 && lane_held) begin
        lane_held = 1'b0;
      end

      loss = REPORT_DUE;
      if (core_edge == pulse_edge + 1) begin
        loss = REPORT_OR_DROP;
      end
      if (core_reset_edge) begin
        loss = REPORT_OR_LOSE;
      end
      if (core_edge > RESET_SETTLE) begin
        check_report(loss);
      end
      if (driven) begin
        capture(core_edge);
      end
      drive_key();
    end

    // Keys in flight are dropped from edge S + 1
    if (core_edge == pulse_edge + 1) begin
      drop_all_in_flight();
    end
    if (core_reset_edge) begin
      flush_for_core_reset();
    end
    if (core_edge > RESET_SETTLE) begin
      if (issue_edge) begin
        check_request(core_edge);
      end
      check_request_hold(issue_edge || core_reset_edge);
      if (core_held && (bl_req_valid !== 1'b0 || sk_req_valid !== 1'b0 || key_drop !== 1'b0)) begin
        fail("interface, Resets", $sformatf("request valid %0d %0d and key_drop %0d in core reset", bl_req_valid, sk_req_valid, key_drop));
      end
      if (key_drop === 1'b1) begin
        drops_seen++;
      end
    end
    if (rot == 3 && rot_before != 3) begin
      give_answers();
    end
    rot_before = rot;

    // Boundary for the next cycle: the count of cycle core_edge + 2, and the event one edge early
    if (pulse_wanted && (rot_next + 1) % 16 == pulse_rot) begin
      pulse_wanted = 1'b0;
      pulse_edge = core_edge + 2;
      align_events++;
    end
    if (core_edge + 2 == pulse_edge + 19) begin
      rot_slot = 4'd0;
    end else if (core_edge + 2 >= pulse_edge + 2 && core_edge + 2 <= pulse_edge + 18 && rot_next % 4 == 3) begin
      rot_slot = 4'(rot_next);
    end else begin
      rot_slot = 4'((rot_next + 1) % 16);
    end
    sync_phase = in_event(core_edge + 1);

    if (core_edge > watchdog_edges) begin
      $display("BENCH FAIL: %s watchdog after %0d core edges", test_name, core_edge);
      $finish;
    end
  endfunction

  always @(negedge core_clk) begin
    engine_step();
    -> tick;
  end

  task automatic steps(input int count);
    repeat (count) @(tick);
  endtask

  task automatic rotations(input int count);
    longint target;
    target = rotation + count;
    while (rotation < target) begin
      @(tick);
    end
  endtask

  // A misaligned pulse sampled at the edge where rot would become at_rot
  task automatic align(input int at_rot);
    pulse_rot = at_rot;
    pulse_wanted = 1'b1;
    while (pulse_wanted) begin
      @(tick);
    end
    while (edge_count < pulse_edge + 20) begin
      @(tick);
    end
  endtask

  task automatic drain();
    traffic_percent = 0;
    rotations(8);
    if (in_flight.size() != 0 || plan.size() != 0) begin
      fail("interface, Parser ports", "keys still in flight eight rotations after traffic stopped");
    end
  endtask

  function automatic void plan_key(input longint at_rotation, input int phase);
    planned_t entry;
    entry.key = random_key();
    entry.length = short_length();
    plan[4 * at_rotation + phase] = entry;
  endfunction

  function automatic void plan_quarter(input longint at_quarter);
    plan_key(at_quarter / 4, int'(at_quarter % 4));
  endfunction

  // Core reset with the count running, then the lane's hold after it
  task automatic start_lane();
    steps(40);
    port_rst_n = 1'b1;
    steps(8);
    core_rst = 1'b0;
    rotations(3);
    steps(1);
  endtask

  task automatic run_boundary();
    // One key in a rotation at every phase, some rotations empty
    for (int r = 0; r < 32; r++) begin
      if (r % 5 != 4) begin
        plan_key(rotation + 2 + r, r % 4);
      end
    end
    rotations(34);

    // Second and later keys in one rotation are dropped
    for (int r = 0; r < 24; r++) begin
      for (int phase = r % 4; phase < 4; phase += 1 + r % 2) begin
        plan_key(rotation + 2 + r, phase);
      end
    end
    rotations(26);

    // A key at phase 3, then keys at phase 0 of the next six rotations: seven in flight
    for (int trial = 0; trial < 3; trial++) begin
      plan_key(rotation + 2, 3);
      for (int r = 1; r <= 6; r++) begin
        plan_key(rotation + 2 + r, 0);
      end
      rotations(4 + trial);
    end
    rotations(8);

    // Random traffic, then a pulse at every count that starts an align event
    traffic_percent = 45;
    rotations(20);
    // a pulse at count 13 agrees with the running count and starts no event
    for (int at_rot = 0; at_rot < 16; at_rot++) begin
      if (at_rot == 13) begin
        continue;
      end
      align(at_rot);
      rotations(6 + at_rot % 5);
    end

    // Seven keys in flight when a pulse comes
    traffic_percent = 0;
    drain();
    for (int trial = 0; trial < 4; trial++) begin
      plan_key(rotation + 2, 3);
      for (int r = 1; r <= 6; r++) begin
        plan_key(rotation + 2 + r, 0);
      end
      rotations(3 + 2 * trial);
      align(2 + 4 * trial + trial % 2);
      rotations(8);
    end
    traffic_percent = 45;
    rotations(30);
    drain();
    steps(64);

    if (requests_checked < 150 || reports_checked < 120 || align_events != 19) begin
      fail("bench", $sformatf("only %0d requests, %0d reports and %0d align events checked", requests_checked, reports_checked, align_events));
    end
  endtask

  // Each reset alone in traffic, with a key offered at the first quarter edge that may take one
  task automatic run_resets();
    traffic_percent = 45;
    rotations(10);

    // Lane reset. At least three quarter edges sample it low, so the first key after it falls in a
    // later rotation than every key before it.
    for (int trial = 0; trial < 12; trial++) begin
      steps($urandom_range(15));
      port_rst_n = 1'b0;
      steps(12 + 4 * (trial % 4) + $urandom_range(3));
      port_rst_n = 1'b1;
      for (longint q = quarter + 2; q <= quarter + 9; q++) begin
        plan_quarter(q);
      end
      rotations(8 + trial % 3);
    end

    // Core reset of 1 to 40 edges. Keys are offered at every quarter edge until after the first
    // rotation start that takes one.
    for (int trial = 0; trial < 10; trial++) begin
      steps($urandom_range(15));
      core_rst = 1'b1;
      steps(1 + 4 * trial + $urandom_range(3));
      core_rst = 1'b0;
      for (longint q = quarter + 1; q <= quarter + 16; q++) begin
        plan_quarter(q);
      end
      rotations(9);
    end
    drain();
    steps(64);

    if (requests_checked < 120 || reports_checked < 60 || lane_resets != 12 || core_resets != 10) begin
      fail("bench", $sformatf("only %0d requests and %0d reports checked, %0d lane and %0d core resets",
           requests_checked, reports_checked, lane_resets, core_resets));
    end
  endtask

  // Lane resets that one quarter edge samples low, so that the lane takes a key again in the
  // rotation of a key captured before the reset. That later key is the second of its rotation.
  task automatic run_short_reset();
    int first_phase [3] = '{0, 0, 1};
    int low_offset [3] = '{1, 0, 0};
    longint base;
    longint low_quarter;
    for (int trial = 0; trial < 3; trial++) begin
      base = rotation + 2;
      plan_quarter(4 * base + first_phase[trial]);
      low_quarter = 4 * base + first_phase[trial] + low_offset[trial];
      while (quarter != low_quarter - 1) begin
        @(tick);
      end
      port_rst_n = 1'b0;
      while (quarter != low_quarter) begin
        @(tick);
      end
      port_rst_n = 1'b1;
      plan_quarter(low_quarter + 2);
      plan_key(base + 1, trial);
      rotations(8);
    end
    drain();
    steps(64);

    if (lane_resets != 3 || requests_checked != 3 || reports_checked != 3) begin
      fail("bench", $sformatf("%0d lane resets, %0d requests and %0d reports checked", lane_resets, requests_checked, reports_checked));
    end
  endtask

  initial begin
    build_tables();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "boundary";
    end
    start_lane();
    case (test_name)
      "boundary": begin
        run_boundary();
      end
      "resets": begin
        run_resets();
      end
      "short_reset": begin
        run_short_reset();
      end
      default: begin
        $display("BENCH FAIL: no run named %s", test_name);
        $finish;
      end
    endcase

    if (drops_seen < drops_expected || drops_seen > drops_expected + drops_optional) begin
      fail("interface, Lane and top boundary", $sformatf("%0d key_drop pulses for %0d dropped keys and %0d that may count",
           drops_seen, drops_expected, drops_optional));
    end
    $display("%s: %0d keys captured, %0d dropped, %0d requests and %0d reports checked, %0d align events, %0d lane and %0d core resets, %0d core edges",
             test_name, keys_captured, drops_expected, requests_checked, reports_checked, align_events, lane_resets, core_resets, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d failed checks", test_name, errors);
    end
    $finish;
  end

endmodule
