// Self-checking testbench of lucca_cms; +test=NAME picks the run
module lucca_cms_tb;
  import lucca_tb_pkg::*;

  // Chip pins
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic sync = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = 20'h0;
  logic [19:0] scan_out;

  // Parser pins
  logic [LANES-1:0] pclk;
  logic [LANES-1:0] lane_rst_n = '0;
  logic [LANES-1:0] key_valid = '0;
  logic [LANES-1:0][127:0] key_data = '0;
  logic [LANES-1:0][15:0] key_len = '0;
  logic [LANES-1:0] rpt_valid;
  logic [LANES-1:0][127:0] rpt_data;
  logic [LANES-1:0][31:0] rpt_estimate;
  logic [LANES-1:0] rpt_new_flow;
  logic [LANES-1:0] rpt_heavy;

  // AXI4-Lite pins
  logic axi_clk;
  logic axi_aresetn = 1'b0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = 12'h0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0] s_axi_wstrb = 4'hF;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = 12'h0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // PHY controller pins
  logic qdr0_clk;
  logic qdr0_rd_en;
  logic [20:0] qdr0_rd_addr;
  logic qdr0_wr_en;
  logic [20:0] qdr0_wr_addr;
  logic [35:0] qdr0_wr_data;
  logic [35:0] qdr0_rd_data;
  logic qdr1_clk;
  logic qdr1_rd_en;
  logic [20:0] qdr1_rd_addr;
  logic qdr1_wr_en;
  logic [20:0] qdr1_wr_addr;
  logic [35:0] qdr1_wr_data;
  logic [35:0] qdr1_rd_data;
  bit rows_enabled = 1'b0;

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

  qdr_row_model #(.NOISE_SEED(64'h2545_F491_4F6C_DD1D)) row0 (
    .core_clk (core_clk),
    .qdr_clk  (qdr0_clk),
    .enabled  (rows_enabled),
    .rd_en    (qdr0_rd_en),
    .rd_addr  (qdr0_rd_addr),
    .wr_en    (qdr0_wr_en),
    .wr_addr  (qdr0_wr_addr),
    .wr_data  (qdr0_wr_data),
    .rd_data  (qdr0_rd_data)
  );

  qdr_row_model #(.NOISE_SEED(64'h9E37_79B9_7F4A_7C15)) row1 (
    .core_clk (core_clk),
    .qdr_clk  (qdr1_clk),
    .enabled  (rows_enabled),
    .rd_en    (qdr1_rd_en),
    .rd_addr  (qdr1_rd_addr),
    .wr_en    (qdr1_wr_en),
    .wr_addr  (qdr1_wr_addr),
    .wr_data  (qdr1_wr_data),
    .rd_data  (qdr1_rd_data)
  );

  // Run selection, verdict and watchdog
  string test_name = "workload";
  int errors = 0;
  longint watchdog_edges = 400000;

  function automatic void fail(input string rule, input string message);
    errors++;
    if (errors <= 25) begin
      $display("error: %s: %s (core edge %0d, %0t)", rule, message, edge_count, $time);
    end
    if (errors == 25) begin
      $display("BENCH FAIL: %s stopped after %0d failed checks", test_name, errors);
      $finish;
    end
  endfunction

  // Core clock; the period comes from +period_ns
  real period_ns = 0.938;
  bit core_running = 1'b1;
  longint edge_count = 0;
  event tick;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.938;
    end
    forever begin
      #(period_ns / 2.0);
      if (core_running) begin
        edge_count = edge_count + 1;
        core_clk = 1'b1;
      end
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // Scan clock, 10 ns, only while a scan shift runs
  bit scan_running = 1'b0;

  initial begin
    forever begin
      #5.0;
      scan_clk = scan_running ? !scan_clk : 1'b0;
    end
  end

  // Rotation as the bench expects it
  bit rot_known = 1'b0;
  int rot = 0;
  longint rotation = 0;
  longint rotation_start [longint];

  // Sync pulses and align events
  bit sync_wanted = 1'b0;
  int sync_wanted_rot = -1;
  longint sync_edge = -1000000;
  longint align_end = -1000000;
  bit align_active = 1'b0;
  bit align_hold = 1'b0;
  longint event_from = -1000000;
  longint event_until = -1000000;
  bit align_flush = 1'b0;
  int align_events = 0;
  int aligned_pulses = 0;

  // Divided clocks as last seen
  bit clocks_agree = 1'b0;
  bit clocks_checked = 1'b0;
  bit half_seen = 1'b0;
  bit [LANES-1:0] quarter_seen = '0;
  int half_run = 0;
  int quarter_run [LANES] = '{default: 0};

  // Resets as the bench models their synchronizers
  bit core_sync1 = 1'b0;
  bit core_sync2 = 1'b0;
  bit core_in_reset = 1'b1;
  longint core_reset_begin_edge = 4;
  longint core_reset_end_edge = -1;
  bit lanes_released = 1'b0;
  bit release_tracked = 1'b0;
  longint lanes_released_edge = -1;
  bit axi_sync1 = 1'b0;
  bit axi_sync2 = 1'b0;
  bit axi_in_reset = 1'b1;
  bit axi_reset_seen = 1'b1;
  bit [LANES-1:0] lane_sync1 = '0;
  bit [LANES-1:0] lane_sync2 = '0;
  bit [LANES-1:0] lane_in_reset = '1;
  // After power-up or scan shift the outputs are judged only once the reset has reached every domain
  localparam int RESET_SETTLE = 32;
  longint settled_from = RESET_SETTLE;

  // Keys in flight
  typedef struct {
    int lane;
    logic [127:0] key;
    logic [15:0] length;
    longint capture;
    longint due;
    longint issue;
    longint capture_edge;
    longint due_edge;
    bit applied;
    bit uncertain;
    bit optional;
    outcome_t outcome;
  } record_t;

  record_t records [int];
  int next_record = 0;
  // Keys awaiting their report, per lane in capture order; an array of queues is avoided for the simulator's sake
  int lane_slot [longint];
  longint lane_head [LANES] = '{default: 0};
  longint lane_tail [LANES] = '{default: 0};
  int issued [longint];
  longint last_capture_rotation [LANES] = '{default: -1};
  // Each lane's last three keys, newest first
  logic [127:0] recent_keys [LANES][3];

  function automatic int queue_size(input int lane);
    return int'(lane_tail[lane] - lane_head[lane]);
  endfunction

  function automatic int queue_at(input int lane, input int i);
    return lane_slot[(longint'(lane) << 40) + lane_head[lane] + i];
  endfunction

  function automatic void queue_push(input int lane, input int id);
    lane_slot[(longint'(lane) << 40) + lane_tail[lane]] = id;
    lane_tail[lane]++;
  endfunction

  function automatic void queue_pop(input int lane);
    lane_slot.delete((longint'(lane) << 40) + lane_head[lane]);
    lane_head[lane]++;
  endfunction

  function automatic void queue_clear(input int lane);
    while (queue_size(lane) > 0) begin
      queue_pop(lane);
    end
  endfunction

  function automatic void queue_remove(input int lane, input int i);
    for (int j = i; j < queue_size(lane) - 1; j++) begin
      lane_slot[(longint'(lane) << 40) + lane_head[lane] + j] = queue_at(lane, j + 1);
    end
    lane_tail[lane]--;
    lane_slot.delete((longint'(lane) << 40) + lane_tail[lane]);
  endfunction

  // Drivers
  typedef struct {
    logic [127:0] key;
    logic [15:0] length;
  } planned_t;

  planned_t plan [LANES][longint];
  int traffic [LANES] = '{default: 0};
  int traffic_phase [LANES] = '{default: -1};
  int picked_phase [LANES] = '{default: 0};
  logic [127:0] elephant_keys [$];
  logic [127:0] returning_keys [$];
  int elephant_percent = 0;
  int returning_percent = 30;
  int elephant_length = 1500;

  // Table model and the controls that stamp each rotation
  table_model model;
  stamp_t stamps [longint];
  longint epoch = 0;
  int scrub_age = 15;
  bit clear_waiting = 1'b0;
  longint clear_bvalid = 0;
  bit startup_waiting = 1'b0;
  longint startup_bvalid = 0;
  bit startup_running = 1'b0;
  longint startup_first = 0;
  longint sweep_first = -1000000;
  longint sweep_last = -1000000;
  longint sweep_first_edge = -1000000;
  int clears_taken = 0;
  longint last_clear_rotation = -1;
  seeds_t seeds_staged = '{default: 32'h0};
  seeds_t seeds_active = '{default: 32'h0};

  // Scrub passes as seen at the PHY ports, and the last event that set the scrub age
  bit pass_open = 1'b0;
  bit pass_unsure = 1'b0;
  longint pass_start_edge = 0;
  int pass_start_clears = 0;
  int passes_finished = 0;
  longint age_set_edge = 0;
  longint startup_end_edge = -1000000;
  // The count of scrub reads seen at the PHY ports, and the address of the last
  longint scrub_reads = 0;
  logic [20:0] scrub_last_address = '0;

  typedef struct {
    longint bvalid;
    longint first_rotation;
    logic [31:0] value;
  } threshold_write_t;

  threshold_write_t threshold_writes [$];
  logic [31:0] threshold_base = 32'hFFFF_FFFF;
  // Reports checked against a threshold of 0, so that a run can tell how many keys met one
  longint zero_threshold_reports = 0;
  // Set while a core reset must leave the rows as they are, where the bench otherwise has the PHY zero them
  bit rows_kept_in_reset = 1'b0;
  // Set from a scan shift until the AXI reset acts: in a netlist the slave's handshake flops hold shift data
  bit axi_shifted = 1'b0;

  // Register histories for reads that meet writes
  typedef struct {
    int which;
    longint core_edge;
    longint value;
  } history_t;

  localparam int STATUS_CLEAR_PENDING = 0;
  localparam int STATUS_STARTUP_BUSY = 1;
  localparam int STATUS_SWEEP_BUSY = 2;
  localparam int STATUS_TAG = 3;
  localparam int STATUS_AGE = 4;
  localparam longint EITHER = -1;
  history_t status_history [$];
  history_t value_history [$];
  bit tag_anchored = 1'b0;
  int tag_anchor = 0;
  longint epoch_anchor = 0;

  // Counter events: the core core_edge at which each is known, and whether it must have happened
  typedef struct {
    int counter;
    int generation;
    longint earliest;
    longint latest;
    bit certain;
  } counter_event_t;

  // Counters restart at every core reset
  int generation = 0;

  counter_event_t counter_events [$];

  typedef struct {
    int counter;
    int generation;
    logic [31:0] value;
    longint address_edge;
    longint response_edge;
    longint check_rotation;
  } deferred_read_t;

  deferred_read_t deferred_reads [$];

  // Figures
  longint measure_from = -1;
  longint measure_to = -1;
  longint measured_reports = 0;
  int latency_seen = -1;
  longint reports_checked = 0;
  longint keys_captured = 0;
  longint keys_dropped = 0;

  function automatic string hex128(input logic [127:0] value);
    return $sformatf("%032h", value);
  endfunction

  function automatic void note_status(input int field, input longint core_edge, input longint value);
    history_t entry;
    entry.which = field;
    entry.core_edge = core_edge;
    entry.value = value;
    status_history.push_back(entry);
    if (status_history.size() > 400) begin
      void'(status_history.pop_front());
    end
  endfunction

  function automatic void note_value(input int register, input longint core_edge, input longint value);
    history_t entry;
    entry.which = register;
    entry.core_edge = core_edge;
    entry.value = value;
    value_history.push_back(entry);
    if (value_history.size() > 400) begin
      void'(value_history.pop_front());
    end
  endfunction

  function automatic longint tag_of(input longint of_epoch);
    if (!tag_anchored) begin
      return EITHER;
    end
    return (longint'(tag_anchor) + of_epoch - epoch_anchor) & 15;
  endfunction

  function automatic void note_epoch(input longint core_edge);
    note_status(STATUS_TAG, core_edge, tag_of(epoch));
  endfunction

  // A value is allowed if it was in force at the window's start or set within the window
  function automatic bit status_allows(input int field, input longint from, input longint to, input longint value);
    longint in_force;
    in_force = EITHER;
    for (int i = 0; i < status_history.size(); i++) begin
      if (status_history[i].which != field) begin
        continue;
      end
      if (status_history[i].core_edge <= from) begin
        in_force = status_history[i].value;
      end else if (status_history[i].core_edge <= to) begin
        if (status_history[i].value == EITHER || status_history[i].value == value) begin
          return 1'b1;
        end
      end
    end
    return in_force == EITHER || in_force == value;
  endfunction

  function automatic bit value_allows(input int register, input longint from, input longint to, input longint value);
    longint in_force;
    in_force = EITHER;
    for (int i = 0; i < value_history.size(); i++) begin
      if (value_history[i].which != register) begin
        continue;
      end
      if (value_history[i].core_edge <= from) begin
        in_force = value_history[i].value;
      end else if (value_history[i].core_edge <= to) begin
        if (value_history[i].value == value) begin
          return 1'b1;
        end
      end
    end
    return in_force == EITHER || in_force == value;
  endfunction

  // An event shows from the capture of its key and no later than 64 core cycles after the key's core_edge k + L
  function automatic void count_event(input int counter, input longint earliest, input longint latest, input bit certain);
    counter_event_t event_entry;
    event_entry.counter = counter;
    event_entry.generation = generation;
    event_entry.earliest = earliest;
    event_entry.latest = latest;
    event_entry.certain = certain;
    counter_events.push_back(event_entry);
  endfunction

  function automatic string counter_name(input int counter);
    case (counter)
      CORRECTED: return "CORRECTED";
      UNCORRECTABLE: return "UNCORRECTABLE";
      DROPPED: return "DROPPED";
      SWEEP_KEYS: return "SWEEP_KEYS";
      default: return "REFUSED";
    endcase
  endfunction

  function automatic void check_counter_read(input deferred_read_t read);
    longint low;
    longint high;
    low = 0;
    high = 0;
    for (int i = 0; i < counter_events.size(); i++) begin
      if (counter_events[i].counter != read.counter || counter_events[i].generation != read.generation) begin
        continue;
      end
      if (counter_events[i].certain && counter_events[i].latest <= read.address_edge) begin
        low++;
      end
      if (counter_events[i].earliest <= read.response_edge) begin
        high++;
      end
    end
    if (longint'(read.value) < low || longint'(read.value) > high) begin
      fail($sformatf("interface, Registers, %s", counter_name(read.counter)),
           $sformatf("read %0d, expected %0d to %0d", read.value, low, high));
    end
  endfunction

  // Lookups of one issue rotation, applied in lane order
  function automatic void process_issue(input longint issue_rotation);
    stamp_t stamp;
    record_t record;
    longint slot;
    int id;
    if (!stamps.exists(issue_rotation)) begin
      return;
    end
    stamp = stamps[issue_rotation];
    if (stamp.sweep_begins) begin
      model.sweep();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      slot = issue_rotation * LANES + lane;
      if (!issued.exists(slot)) begin
        continue;
      end
      id = issued[slot];
      issued.delete(slot);
      if (!records.exists(id)) begin
        continue;
      end
      record = records[id];
      record.outcome = model.lookup(record.key, record.length, stamp, !record.uncertain);
      record.applied = 1'b1;
      for (int i = 0; i < record.outcome.corrected; i++) begin
        count_event(CORRECTED, record.capture_edge, record.due_edge + 64, !record.uncertain);
      end
      for (int i = 0; i < record.outcome.uncorrectable; i++) begin
        count_event(UNCORRECTABLE, record.capture_edge, record.due_edge + 64, !record.uncertain);
      end
      if (record.outcome.in_sweep) begin
        count_event(SWEEP_KEYS, record.capture_edge, record.due_edge + 64, !record.uncertain);
      end
      if (record.outcome.refused) begin
        count_event(REFUSED, record.capture_edge, record.due_edge + 64, !record.uncertain);
      end
      records[id] = record;
    end
    if (stamps.exists(issue_rotation - 16)) begin
      stamps.delete(issue_rotation - 16);
    end
  endfunction

  // Keys that will not report, or may not, and whose table update is now free
  function automatic void loosen_record(input int id, input bit keep_optional, input int drop_counting);
    record_t record;
    record = records[id];
    record.uncertain = 1'b1;
    if (record.applied) begin
      model.widen(record.outcome);
    end
    if (drop_counting == 1) begin
      count_event(DROPPED, record.capture_edge, record.due_edge + 64 + 20, 1'b1);
    end else if (drop_counting == 2) begin
      count_event(DROPPED, record.capture_edge, record.due_edge + 64, 1'b0);
    end
    if (keep_optional) begin
      record.optional = 1'b1;
      records[id] = record;
    end else if (record.applied) begin
      records.delete(id);
    end else begin
      records[id] = record;
    end
  endfunction

  function automatic void flush_lane(input int lane, input int drop_counting);
    for (int i = 0; i < queue_size(lane); i++) begin
      loosen_record(queue_at(lane, i), 1'b0, drop_counting);
    end
    queue_clear(lane);
  endfunction

  // Core core_edge at which a future quarter core_edge falls, while the rotation runs freely
  function automatic longint quarter_edge_at(input longint quarter);
    return rotation_start[rotation] + 16 * ((quarter >>> 2) - rotation) + 4 * (quarter & 3);
  endfunction

  // Resets of the core side
  function automatic void core_reset_begin(input longint core_edge);
    longint due_edge;
    int id;
    core_reset_begin_edge = core_edge;
    lanes_released = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < queue_size(lane); i++) begin
        id = queue_at(lane, i);
        due_edge = rot_known ? quarter_edge_at(records[id].due) : core_edge;
        if (due_edge < core_edge + 12) begin
          loosen_record(id, 1'b1, 0);
        end else begin
          loosen_record(id, 1'b0, 0);
          queue_remove(lane, i);
          i--;
        end
      end
      last_capture_rotation[lane] = -1;
    end
    if (sweep_last >= rotation) begin
      model.forget_bloom();
    end
    seeds_staged = '{default: 32'h0};
    seeds_active = '{default: 32'h0};
    for (int h = 0; h < 6; h++) begin
      note_value(1 + h, core_edge, 0);
    end
    threshold_writes.delete();
    threshold_base = 32'hFFFF_FFFF;
    note_value(0, core_edge, 32'hFFFF_FFFF);
    scrub_age = 15;
    age_set_edge = core_edge;
    pass_open = 1'b0;
    clear_waiting = 1'b0;
    startup_waiting = 1'b0;
    startup_running = 1'b0;
    sweep_last = rotation - 1;
    epoch = epoch + 1;
    tag_anchored = 1'b1;
    tag_anchor = 0;
    epoch_anchor = epoch;
    note_status(STATUS_CLEAR_PENDING, core_edge, 0);
    note_status(STATUS_STARTUP_BUSY, core_edge, 0);
    note_status(STATUS_SWEEP_BUSY, core_edge, 0);
    note_status(STATUS_AGE, core_edge, 15);
    note_epoch(core_edge);
    generation++;
  endfunction

  function automatic void core_reset_end(input longint core_edge);
    core_reset_end_edge = core_edge;
    release_tracked = rot_known;
    // The PHY zeroes the rows while the block is in reset, so rows_clean may follow
    if (!rows_kept_in_reset) begin
      row0.fill(0, 4'h0);
      row1.fill(0, 4'h0);
    end
  endfunction

  // Epoch controls and the stamp of the rotation that starts now
  function automatic void control_step(input longint now_rotation, input longint core_edge);
    stamp_t stamp;
    bit sweeping;
    stamp.sweep_begins = 1'b0;
    foreach (threshold_writes[i]) begin
      if (threshold_writes[i].first_rotation < 0 && threshold_writes[i].bvalid < core_edge) begin
        threshold_writes[i].first_rotation = now_rotation;
      end
    end
    if (startup_running && now_rotation >= startup_first + STARTUP_ROTATIONS) begin
      startup_running = 1'b0;
      scrub_age = 0;
      age_set_edge = core_edge;
      startup_end_edge = core_edge;
      note_status(STATUS_STARTUP_BUSY, core_edge, 0);
      note_status(STATUS_AGE, core_edge, 0);
    end
    sweeping = now_rotation <= sweep_last;
    if (sweep_last == now_rotation - 1) begin
      note_status(STATUS_SWEEP_BUSY, core_edge + 16, 0);
    end
    if (startup_waiting && startup_bvalid < core_edge && !sweeping && !startup_running) begin
      startup_waiting = 1'b0;
      startup_running = 1'b1;
      startup_first = now_rotation;
      sweep_first = now_rotation;
      sweep_last = now_rotation + SWEEP_ROTATIONS - 1;
      sweep_first_edge = core_edge;
      stamp.sweep_begins = 1'b1;
      epoch = epoch + 1;
      seeds_active = seeds_staged;
      tag_anchored = 1'b0;
      note_status(STATUS_STARTUP_BUSY, core_edge, 1);
      note_status(STATUS_SWEEP_BUSY, core_edge, 1);
      note_epoch(core_edge);
    end else if (clear_waiting && clear_bvalid < core_edge && !sweeping && !startup_running && scrub_age <= 14) begin
      clear_waiting = 1'b0;
      epoch = epoch + 1;
      scrub_age = scrub_age < 15 ? scrub_age + 1 : 15;
      seeds_active = seeds_staged;
      sweep_first = now_rotation;
      sweep_last = now_rotation + SWEEP_ROTATIONS - 1;
      sweep_first_edge = core_edge;
      stamp.sweep_begins = 1'b1;
      clears_taken++;
      last_clear_rotation = now_rotation;
      note_status(STATUS_CLEAR_PENDING, core_edge, 0);
      note_status(STATUS_SWEEP_BUSY, core_edge, 1);
      note_status(STATUS_AGE, core_edge, scrub_age);
      note_epoch(core_edge);
    end
    stamp.epoch = epoch;
    stamp.sweep = now_rotation >= sweep_first && now_rotation <= sweep_last;
    stamp.refused = startup_running;
    stamp.seeds = seeds_active;
    stamp.threshold_low = threshold_base;
    stamp.threshold_high = threshold_base;
    foreach (threshold_writes[i]) begin
      if (threshold_writes[i].first_rotation >= 0 && now_rotation >= threshold_writes[i].first_rotation + THRESHOLD_ROTATIONS - 1) begin
        stamp.threshold_low = threshold_writes[i].value;
        stamp.threshold_high = threshold_writes[i].value;
      end
    end
    stamps[now_rotation] = stamp;
  endfunction

  function automatic void on_rotation_start(input longint core_edge);
    rotation++;
    rotation_start[rotation] = core_edge;
    if (rotation_start.exists(rotation - 64)) begin
      rotation_start.delete(rotation - 64);
    end
    if (!core_in_reset && !lanes_released && core_reset_end_edge >= 0 && core_edge >= core_reset_end_edge + 16) begin
      lanes_released = 1'b1;
      lanes_released_edge = core_edge;
    end
    control_step(rotation, core_edge);
    process_issue(rotation - 4);
    while (deferred_reads.size() > 0 && deferred_reads[0].check_rotation <= rotation) begin
      check_counter_read(deferred_reads.pop_front());
    end
  endfunction

  // Keys the lanes take
  function automatic void capture(input int lane, input longint quarter, input longint core_edge);
    record_t record;
    longint capture_rotation;
    capture_rotation = quarter >>> 2;
    if (last_capture_rotation[lane] == capture_rotation) begin
      count_event(DROPPED, core_edge, quarter_edge_at(quarter + REPORT_LATENCY) + 64, 1'b1);
      keys_dropped++;
      return;
    end
    last_capture_rotation[lane] = capture_rotation;
    recent_keys[lane][2] = recent_keys[lane][1];
    recent_keys[lane][1] = recent_keys[lane][0];
    recent_keys[lane][0] = key_data[lane];
    record.lane = lane;
    record.key = key_data[lane];
    record.length = key_len[lane];
    record.capture = quarter;
    record.due = quarter + REPORT_LATENCY;
    record.issue = capture_rotation + 1;
    record.capture_edge = core_edge;
    record.due_edge = quarter_edge_at(record.due);
    record.applied = 1'b0;
    record.uncertain = 1'b0;
    record.optional = 1'b0;
    records[next_record] = record;
    queue_push(lane, next_record);
    issued[record.issue * LANES + lane] = next_record;
    next_record++;
    keys_captured++;
  endfunction

  function automatic void check_report(input int lane, input record_t record, input longint quarter);
    logic [31:0] estimate;
    string rule;
    string state;
    estimate = rpt_estimate[lane];
    rule = "interface, Table behaviour";
    state = "";
    if (record.outcome.refused) begin
      state = ", refused";
    end else if (record.outcome.in_sweep) begin
      state = ", in a sweep";
    end
    if (!record.applied) begin
      fail("bench", $sformatf("lane %0d reports a key the model has not applied", lane));
      return;
    end
    if (rpt_data[lane] !== record.key) begin
      fail("interface, Parser ports", $sformatf("lane %0d reports key %s, expected %s", lane, hex128(rpt_data[lane]), hex128(record.key)));
    end
    if (estimate < record.outcome.estimate_low || estimate > record.outcome.estimate_high) begin
      fail(rule, $sformatf("lane %0d key %s estimate %0d, expected %0d to %0d (length %0d, epoch %0d%s)", lane, hex128(record.key), estimate,
           record.outcome.estimate_low, record.outcome.estimate_high, record.length, record.outcome.epoch, state));
    end
    if (record.outcome.new_flow != 2 && rpt_new_flow[lane] !== record.outcome.new_flow[0]) begin
      fail(rule, $sformatf("lane %0d key %s new_flow %0d, expected %0d%s", lane, hex128(record.key), rpt_new_flow[lane], record.outcome.new_flow, state));
    end
    if (record.outcome.refused) begin
      if (rpt_heavy[lane] !== 1'b0) begin
        fail("interface, Start-up pass", $sformatf("lane %0d refused key reports heavy", lane));
      end
    end else if (rpt_heavy[lane] && estimate < record.outcome.threshold_low) begin
      fail(rule, $sformatf("lane %0d heavy with estimate %0d below the threshold %0d", lane, estimate, record.outcome.threshold_low));
    end else if (!rpt_heavy[lane] && estimate >= record.outcome.threshold_high) begin
      fail(rule, $sformatf("lane %0d not heavy with estimate %0d at least the threshold %0d", lane, estimate, record.outcome.threshold_high));
    end
    if (!record.outcome.refused && record.outcome.threshold_low == 0 && record.outcome.threshold_high == 0) begin
      zero_threshold_reports++;
    end
    latency_seen = int'(quarter - record.capture);
    reports_checked++;
    if ((record.capture >>> 2) >= measure_from && (record.capture >>> 2) < measure_to) begin
      measured_reports++;
    end
  endfunction

  // Report registers as they stand after quarter core_edge 'quarter'
  function automatic void report_step(input int lane, input longint quarter);
    int id;
    record_t record;
    while (queue_size(lane) > 0) begin
      id = queue_at(lane, 0);
      if (records[id].due >= quarter) begin
        break;
      end
      if (!records[id].optional) begin
        fail("interface, Parser ports", $sformatf("lane %0d gave no report for key %s captured at quarter %0d, due %0d",
             lane, hex128(records[id].key), records[id].capture, records[id].due));
      end
      queue_pop(lane);
      records.delete(id);
    end
    if (queue_size(lane) > 0 && records[queue_at(lane, 0)].due == quarter) begin
      id = queue_at(lane, 0);
      queue_pop(lane);
      record = records[id];
      if (rpt_valid[lane]) begin
        check_report(lane, record, quarter);
      end else if (!record.optional) begin
        fail("interface, Parser ports", $sformatf("lane %0d gave no report at L = %0d for key %s captured at quarter %0d",
             lane, REPORT_LATENCY, hex128(record.key), record.capture));
      end
      if (record.applied || !issued.exists(record.issue * LANES + lane)) begin
        records.delete(id);
      end
    end else if (rpt_valid[lane]) begin
      fail("interface, Parser ports", $sformatf("lane %0d reports key %s at quarter %0d with no key due (dropped, flushed or wrong latency)",
           lane, hex128(rpt_data[lane]), quarter));
    end
  endfunction

  // Stimulus for the capture at quarter core_edge 'target'
  function automatic void next_generated_key(output logic [127:0] key, output logic [15:0] length);
    int draw;
    draw = $urandom_range(99);
    length = 16'($urandom_range(96, 64));
    if (draw < elephant_percent && elephant_keys.size() > 0) begin
      key = elephant_keys[$urandom_range(elephant_keys.size() - 1)];
      length = 16'(elephant_length);
    end else if (draw < elephant_percent + returning_percent && returning_keys.size() > 0) begin
      key = returning_keys[$urandom_range(returning_keys.size() - 1)];
    end else begin
      key = random_key();
      if (returning_keys.size() < 2048) begin
        returning_keys.push_back(key);
      end else begin
        returning_keys[$urandom_range(2047)] = key;
      end
    end
  endfunction

  function automatic void drive_lane(input int lane, input longint target);
    logic [127:0] key;
    logic [15:0] length;
    bit valid;
    valid = 1'b0;
    if (rot_known && !align_active) begin
      if (plan[lane].exists(target)) begin
        key = plan[lane][target].key;
        length = plan[lane][target].length;
        plan[lane].delete(target);
        valid = 1'b1;
      end else if (traffic[lane] != 0) begin
        if ((target & 3) == 0) begin
          picked_phase[lane] = traffic_phase[lane] < 0 ? $urandom_range(3) : traffic_phase[lane];
        end
        if ((target & 3) == picked_phase[lane]) begin
          next_generated_key(key, length);
          valid = 1'b1;
        end
      end
    end
    key_valid[lane] = valid;
    key_data[lane] = valid ? key : random_key();
    key_len[lane] = valid ? length : 16'($urandom());
  endfunction

  function automatic void quarter_step(input int lane, input longint core_edge);
    longint quarter;
    bit in_reset;
    quarter = rotation * 4 + rot / 4;

    // Lane reset synchronizer
    lane_sync2[lane] = lane_sync1[lane];
    lane_sync1[lane] = lane_rst_n[lane];
    in_reset = !lane_sync2[lane];
    if (in_reset && !lane_in_reset[lane]) begin
      flush_lane(lane, 2);
      last_capture_rotation[lane] = -1;
    end
    lane_in_reset[lane] = in_reset;

    if (key_valid[lane] && !in_reset && lanes_released) begin
      if (in_event(core_edge)) begin
        count_event(DROPPED, core_edge, align_end + 4 * REPORT_LATENCY + 64, 1'b1);
        keys_dropped++;
      end else if (rot_known) begin
        capture(lane, quarter, core_edge);
      end
    end
    if (rot_known && !in_event(core_edge)) begin
      report_step(lane, quarter);
    end
    drive_lane(lane, quarter + 1);
  endfunction

  // Edges S + 1 to S + 19 of a misaligned pulse; the pulse's own edge S is still an ordinary one
  function automatic bit in_event(input longint core_edge);
    return align_active && core_edge > sync_edge;
  endfunction

  // Divided clocks: equal, rising together, phases never short, and decoded from the count
  function automatic void check_clocks(input bit half_now, input bit [LANES-1:0] quarter_now);
    bit half_rose;
    bit [LANES-1:0] quarter_rose;
    half_rose = half_now && !half_seen;
    quarter_rose = quarter_now & ~quarter_seen;
    if (clocks_agree) begin
      if (quarter_now != {LANES{quarter_now[0]}}) begin
        fail("interface, Clocks and the rotation", $sformatf("quarter clocks differ: laneN_pclk = %b", quarter_now));
      end
      if (qdr0_clk !== half_now || qdr1_clk !== half_now) begin
        fail("interface, Clocks and the rotation", "axi_clk, qdr0_clk and qdr1_clk differ");
      end
      if (quarter_rose != 0 && !(quarter_rose == '1 && half_rose)) begin
        fail("interface, Sync and align events", "the nine divided clocks do not rise together");
      end
    end
    if (clocks_checked) begin
      if (half_now != half_seen) begin
        if (half_seen && half_run != 1) begin
          fail("interface, Sync and align events", $sformatf("half clock high for %0d core cycles", half_run));
        end
        if (!half_seen && half_run < 1) begin
          fail("interface, Sync and align events", "half clock low phase shorter than nominal");
        end
        half_run = 1;
      end else begin
        half_run++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (quarter_rose[lane] && !half_rose) begin
          fail("interface, Clocks and the rotation", $sformatf("lane%0d_pclk rises where the half clock does not", lane));
        end
        if (quarter_now[lane] != quarter_seen[lane]) begin
          if (quarter_seen[lane] && quarter_run[lane] != 2) begin
            fail("interface, Sync and align events", $sformatf("lane%0d_pclk high for %0d core cycles", lane, quarter_run[lane]));
          end
          if (!quarter_seen[lane] && quarter_run[lane] < 2) begin
            fail("interface, Sync and align events", $sformatf("lane%0d_pclk low for %0d core cycles", lane, quarter_run[lane]));
          end
          quarter_run[lane] = 1;
        end else begin
          quarter_run[lane]++;
        end
      end
      if (rot_known) begin
        if (half_now != (rot % 2 == 0)) begin
          fail("interface, Clocks and the rotation", $sformatf("half clock is %0d with rot %0d", half_now, rot));
        end
        if (quarter_now[0] != (rot % 4 < 2)) begin
          fail("interface, Clocks and the rotation", $sformatf("quarter clock is %0d with rot %0d", quarter_now[0], rot));
        end
      end
    end
  endfunction

  // AXI4-Lite master on the half clock
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int address_delay;
    int data_delay;
    longint address_edge;
    longint data_edge;
    longint bvalid_edge;
    longint response_edge;
    bit done;
    logic [31:0] read_data;
  } axi_op_t;

  axi_op_t axi_ops [int];
  int axi_next = 0;
  int write_queue [$];
  int read_queue [$];
  int write_current = -1;
  int read_current = -1;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  bit b_noted = 1'b0;
  int aw_wait = 0;
  int w_wait = 0;
  bit ar_done = 1'b0;
  int ar_wait = 0;
  bit awready_before = 1'b0;
  bit wready_before = 1'b0;
  bit bvalid_before = 1'b0;
  bit arready_before = 1'b0;
  bit rvalid_before = 1'b0;
  logic [1:0] bresp_before = 2'b00;
  logic [1:0] rresp_before = 2'b00;
  logic [31:0] rdata_before = 32'h0;
  int ready_stall_percent = 20;

  function automatic int register_index(input logic [11:0] address);
    if (address == REG_THRESHOLD) begin
      return 0;
    end
    if (address >= REG_SEED0 && address < REG_SEED0 + 24 && address[1:0] == 2'b00) begin
      return 1 + int'((address - REG_SEED0) >> 2);
    end
    return -1;
  endfunction

  // A write takes effect in the model at the core core_edge where its BVALID rises
  function automatic void register_written(input axi_op_t op, input longint core_edge);
    threshold_write_t write;
    int index;
    if (op.address == REG_CTRL) begin
      if (op.data & CTRL_ROWS_CLEAN) begin
        scrub_age = 0;
        age_set_edge = core_edge;
        note_status(STATUS_AGE, core_edge, 0);
      end
      if (op.data & CTRL_STARTUP) begin
        startup_waiting = 1'b1;
        startup_bvalid = core_edge;
      end
      if (op.data & CTRL_CLEAR) begin
        clear_waiting = 1'b1;
        clear_bvalid = core_edge;
        note_status(STATUS_CLEAR_PENDING, core_edge, EITHER);
        note_status(STATUS_CLEAR_PENDING, core_edge + 24, 1);
      end
      return;
    end
    index = register_index(op.address);
    if (index == 0) begin
      write.bvalid = core_edge;
      write.first_rotation = -1;
      write.value = op.data;
      threshold_writes.push_back(write);
      note_value(0, core_edge, op.data);
    end else if (index > 0) begin
      if (index - 1 < HASHES) begin
        seeds_staged[index - 1] = op.data;
        note_value(index, core_edge, op.data);
      end
    end
  endfunction

  function automatic void check_read(input axi_op_t op);
    deferred_read_t deferred;
    int index;
    longint from;
    longint to;
    logic [31:0] value;
    from = op.address_edge - 24;
    to = op.response_edge + 8;
    value = op.read_data;
    index = register_index(op.address);
    if (op.address == REG_STATUS) begin
      if (!status_allows(STATUS_CLEAR_PENDING, from, to, value[0])) begin
        fail("interface, Registers, STATUS.clear_pending", $sformatf("read %0d", value[0]));
      end
      if (!status_allows(STATUS_STARTUP_BUSY, from, to, value[1])) begin
        fail("interface, Registers, STATUS.startup_busy", $sformatf("read %0d", value[1]));
      end
      if (!status_allows(STATUS_SWEEP_BUSY, from, to, value[2])) begin
        fail("interface, Registers, STATUS.sweep_busy", $sformatf("read %0d", value[2]));
      end
      if (!status_allows(STATUS_TAG, from, to, value[7:4])) begin
        fail("interface, Registers, STATUS epoch tag", $sformatf("read %0d, expected %0d", value[7:4], tag_of(epoch)));
      end
      if (!status_allows(STATUS_AGE, from, to, value[12:8])) begin
        fail("interface, Registers, STATUS scrub age", $sformatf("read %0d, expected %0d", value[12:8], scrub_age));
      end
    end else if (index >= 0) begin
      if (index - 1 >= HASHES) begin
        if (value != 0) begin
          fail("interface, Registers, SEEDh", $sformatf("SEED%0d reads %h, not 0 for h > K + 1", index - 1, value));
        end
      end else if (!value_allows(index, op.address_edge - 1, to, value)) begin
        fail("interface, Registers", $sformatf("register 0x%03h reads %h", op.address, value));
      end
    end else if (op.address >= REG_CORRECTED && op.address <= REG_REFUSED && op.address[1:0] == 2'b00) begin
      deferred.counter = int'((op.address - REG_CORRECTED) >> 2);
      deferred.generation = generation;
      deferred.value = value;
      deferred.address_edge = op.address_edge;
      deferred.response_edge = op.response_edge;
      deferred.check_rotation = rotation + 8;
      deferred_reads.push_back(deferred);
    end else if (value != 0) begin
      fail("interface, Registers", $sformatf("%s 0x%03h reads %h, not 0", op.address == REG_CTRL ? "CTRL at" : "unmapped address", op.address, value));
    end
  endfunction

  function automatic void axi_step(input longint core_edge);
    axi_op_t op;
    bit ready_check;
    int read_id;

    // AXI reset synchronizer, and readies held in either reset
    axi_sync2 = axi_sync1;
    axi_sync1 = axi_aresetn;
    axi_reset_seen = axi_in_reset;
    axi_in_reset = !axi_sync2;
    if (axi_in_reset) begin
      axi_shifted = 1'b0;
    end
    // The readies fall from the fourth core edge after the core reset takes effect, and from the
    // axi_clk edge after the AXI reset takes effect (interface, Resets)
    ready_check = (core_in_reset && core_edge >= core_reset_begin_edge + 4)
                  || (!core_in_reset && !lanes_released && release_tracked);
    if ((ready_check || (axi_in_reset && axi_reset_seen)) && core_edge > settled_from && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("interface, Resets", $sformatf("AXI ready high in reset (awready %0d wready %0d arready %0d)", s_axi_awready, s_axi_wready, s_axi_arready));
    end
    if (axi_in_reset && core_edge > settled_from && (s_axi_bvalid || s_axi_rvalid)) begin
      fail("interface, Resets", "BVALID or RVALID high in AXI reset");
    end

    // Transfers at this half core_edge
    if (write_current >= 0) begin
      op = axi_ops[write_current];
      if (s_axi_awvalid && awready_before) begin
        aw_done = 1'b1;
        op.address_edge = core_edge;
      end
      if (s_axi_wvalid && wready_before) begin
        w_done = 1'b1;
        op.data_edge = core_edge;
      end
      if (s_axi_bready && bvalid_before) begin
        if (!b_noted) begin
          fail("AXI4-Lite", "write response before its address and data");
        end
        if (bresp_before != 2'b00) begin
          fail("interface, Registers", "write response is not OKAY");
        end
        op.response_edge = core_edge;
        op.done = 1'b1;
        axi_ops[write_current] = op;
        write_current = -1;
      end else begin
        if (aw_done && w_done && s_axi_bvalid && !b_noted) begin
          b_noted = 1'b1;
          op.bvalid_edge = core_edge;
          register_written(op, core_edge);
        end
        axi_ops[write_current] = op;
      end
    end else if (s_axi_bready && bvalid_before && !axi_shifted) begin
      fail("AXI4-Lite", "write response with no write");
    end
    if (read_current >= 0) begin
      read_id = read_current;
      op = axi_ops[read_id];
      if (s_axi_arvalid && arready_before) begin
        ar_done = 1'b1;
        op.address_edge = core_edge;
      end
      if (s_axi_rready && rvalid_before) begin
        if (!ar_done) begin
          fail("AXI4-Lite", "read data before its address");
        end
        if (rresp_before != 2'b00) begin
          fail("interface, Registers", "read response is not OKAY");
        end
        op.read_data = rdata_before;
        op.response_edge = core_edge;
        op.done = 1'b1;
        check_read(op);
        read_current = -1;
      end
      axi_ops[read_id] = op;
    end else if (s_axi_rready && rvalid_before && !axi_shifted) begin
      fail("AXI4-Lite", "read data with no read");
    end

    // Next beats; the master keeps its valids low while its own reset is asserted
    if (!axi_aresetn) begin
      write_current = -1;
      read_current = -1;
    end
    if (write_current < 0 && write_queue.size() > 0 && axi_aresetn) begin
      write_current = write_queue.pop_front();
      aw_done = 1'b0;
      w_done = 1'b0;
      b_noted = 1'b0;
      aw_wait = axi_ops[write_current].address_delay;
      w_wait = axi_ops[write_current].data_delay;
    end
    if (read_current < 0 && read_queue.size() > 0 && axi_aresetn) begin
      read_current = read_queue.pop_front();
      ar_done = 1'b0;
      ar_wait = axi_ops[read_current].address_delay;
    end
    s_axi_awvalid = write_current >= 0 && !aw_done && aw_wait == 0;
    s_axi_wvalid = write_current >= 0 && !w_done && w_wait == 0;
    s_axi_arvalid = read_current >= 0 && !ar_done && ar_wait == 0;
    s_axi_awaddr = s_axi_awvalid ? axi_ops[write_current].address : 12'($urandom());
    s_axi_wdata = s_axi_wvalid ? axi_ops[write_current].data : $urandom();
    s_axi_wstrb = 4'($urandom());
    s_axi_araddr = s_axi_arvalid ? axi_ops[read_current].address : 12'($urandom());
    if (write_current >= 0 && aw_wait > 0) begin
      aw_wait--;
    end
    if (write_current >= 0 && w_wait > 0) begin
      w_wait--;
    end
    if (read_current >= 0 && ar_wait > 0) begin
      ar_wait--;
    end
    s_axi_bready = axi_aresetn && ($urandom_range(99) >= ready_stall_percent);
    s_axi_rready = axi_aresetn && ($urandom_range(99) >= ready_stall_percent);

    // What the slave shows until the next half core_edge
    awready_before = s_axi_awready;
    wready_before = s_axi_wready;
    bvalid_before = s_axi_bvalid;
    bresp_before = s_axi_bresp;
    arready_before = s_axi_arready;
    rvalid_before = s_axi_rvalid;
    rresp_before = s_axi_rresp;
    rdata_before = s_axi_rdata;
  endfunction

  // A scrub or start-up slot reads one address in both rows, which a key does with odds of 2^-21.
  // The age changes a few cycles before the last read of a pass leaves the port, so STATUS may
  // show either value around it.
  function automatic void scrub_step(input longint core_edge);
    int clears;
    if (!qdr0_rd_en || !qdr1_rd_en || qdr0_rd_addr != qdr1_rd_addr || startup_running) begin
      return;
    end
    scrub_reads++;
    scrub_last_address = qdr0_rd_addr;

    // Pass start
    if (qdr0_rd_addr == 21'h0) begin
      pass_open = 1'b1;
      pass_start_edge = core_edge;
      pass_start_clears = clears_taken;
      pass_unsure = last_clear_rotation >= 0 && rotation - last_clear_rotation <= 6;
      return;
    end

    // Pass end; the last start-up slots leave after the model has ended the pass
    if (qdr0_rd_addr != 21'h1F_FFFF || !pass_open || core_edge < startup_end_edge + 64) begin
      return;
    end
    pass_open = 1'b0;
    passes_finished++;
    if (pass_start_edge <= age_set_edge) begin
      return;
    end
    clears = clears_taken - pass_start_clears;
    clears = clears > 15 ? 15 : clears;
    if (clears < scrub_age) begin
      scrub_age = clears;
      note_status(STATUS_AGE, core_edge - 16, EITHER);
      note_status(STATUS_AGE, core_edge + 64, pass_unsure ? EITHER : scrub_age);
    end
  endfunction

  // One step at every falling core core_edge: the values seen now are those sampled at the next rising core_edge
  function automatic void engine_step();
    longint core_edge;
    bit half_now;
    bit [LANES-1:0] quarter_now;
    core_edge = edge_count;
    half_now = axi_clk;
    quarter_now = pclk;

    // Core reset synchronizer
    core_sync2 = core_sync1;
    core_sync1 = core_rst_n;
    if (!core_sync2 && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_reset_begin(core_edge);
    end else if (core_sync2 && core_in_reset) begin
      core_in_reset = 1'b0;
      core_reset_end(core_edge);
    end

    // Rotation count, sync pulses and align events; in an event the count runs on at least once to a value of 3 mod 4 and holds
    if (rot_known) begin
      if (align_active && core_edge > sync_edge && core_edge <= align_end) begin
        if (!align_hold && core_edge < align_end) begin
          rot = (rot + 1) % 16;
          align_hold = rot % 4 == 3;
        end
      end else begin
        rot = (rot + 1) % 16;
      end
    end
    if (core_edge == align_end) begin
      if (rot_known && !align_active && rot != 0) begin
        fail("interface, Sync and align events", "rot does not become 0 at S + 19 after an aligned pulse");
      end
      rot = 0;
      rot_known = 1'b1;
      align_active = 1'b0;
      if (!clocks_checked) begin
        clocks_checked = 1'b1;
        clocks_agree = 1'b1;
        half_run = 4;
        quarter_run = '{default: 4};
      end
    end
    if (sync && !(core_edge > event_from && core_edge <= event_until)) begin
      sync_edge = core_edge;
      align_end = core_edge + 19;
      if (rot_known && !align_active && rot == 13) begin
        aligned_pulses++;
      end else begin
        align_active = rot_known;
        align_hold = 1'b0;
        align_flush = rot_known;
        event_from = core_edge;
        event_until = core_edge + 19;
        align_events++;
      end
    end
    if (align_flush && core_edge == sync_edge + 1) begin
      align_flush = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        flush_lane(lane, 1);
        last_capture_rotation[lane] = -1;
      end
    end

    check_clocks(half_now, quarter_now);
    if (core_in_reset && core_edge >= core_reset_begin_edge + 4 && core_edge > settled_from && (qdr0_rd_en || qdr0_wr_en || qdr1_rd_en || qdr1_wr_en)) begin
      fail("interface, Resets", "a PHY port issues a command while the core reset is in effect");
    end

    if (rot_known && rot == 0 && !in_event(core_edge)) begin
      on_rotation_start(core_edge);
    end
    if (sweep_first_edge + SWEEP_CYCLES - 16 == core_edge) begin
      note_status(STATUS_SWEEP_BUSY, core_edge, EITHER);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (quarter_now[lane] && !quarter_seen[lane]) begin
        quarter_step(lane, core_edge);
      end
    end
    if (half_now && !half_seen) begin
      axi_step(core_edge);
      scrub_step(core_edge);
    end
    half_seen = half_now;
    quarter_seen = quarter_now;

    // Sync pulse for the next core_edge
    sync = 1'b0;
    if (sync_wanted && (sync_wanted_rot < 0 || (rot_known && !align_active && (rot + 1) % 16 == sync_wanted_rot))) begin
      sync = 1'b1;
      sync_wanted = 1'b0;
    end

    if (core_edge > watchdog_edges) begin
      $display("BENCH FAIL: %s watchdog after %0d core edges", test_name, core_edge);
      $finish;
    end
  endfunction

  always @(negedge core_clk) begin
    engine_step();
    -> tick;
  end

  // Test steps
  task automatic steps(input int count);
    repeat (count) @(tick);
  endtask

  task automatic until_rotation(input longint target);
    while (rotation < target) begin
      @(tick);
    end
  endtask

  task automatic rotations(input int count);
    until_rotation(rotation + count);
  endtask

  function automatic int axi_start(input bit write, input logic [11:0] address, input logic [31:0] data,
                                   input int address_delay, input int data_delay);
    axi_op_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    op.address_delay = address_delay;
    op.data_delay = data_delay;
    op.address_edge = -1;
    op.data_edge = -1;
    op.bvalid_edge = -1;
    op.response_edge = -1;
    op.done = 1'b0;
    op.read_data = 32'h0;
    axi_ops[axi_next] = op;
    if (write) begin
      write_queue.push_back(axi_next);
    end else begin
      read_queue.push_back(axi_next);
    end
    axi_next++;
    return axi_next - 1;
  endfunction

  task automatic axi_wait(input int id);
    while (!axi_ops[id].done) begin
      @(tick);
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int address_delay = 0, input int data_delay = 0);
    axi_wait(axi_start(1'b1, address, data, address_delay, data_delay));
  endtask

  // A write started so that its BVALID rises at core edge 'bvalid_at', for a slave whose BVALID comes
  // 'latency' edges after the start (measured beforehand, with BREADY always high)
  task automatic axi_write_bvalid_at(input logic [11:0] address, input logic [31:0] data, input longint bvalid_at, input longint latency);
    int id;
    while (edge_count < bvalid_at - latency) begin
      @(tick);
    end
    id = axi_start(1'b1, address, data, 0, 0);
    axi_wait(id);
    if (axi_ops[id].bvalid_edge != bvalid_at) begin
      fail("bench", $sformatf("write of 0x%03h: BVALID at core edge %0d, aimed at %0d", address, axi_ops[id].bvalid_edge, bvalid_at));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int id;
    id = axi_start(1'b0, address, 32'h0, 0, 0);
    axi_wait(id);
    data = axi_ops[id].read_data;
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    axi_read(REG_STATUS, value);
    axi_read(REG_THRESHOLD, value);
    for (int h = 0; h < 6; h++) begin
      axi_read(REG_SEED0 + 12'(4 * h), value);
    end
    for (int c = 0; c < COUNTERS; c++) begin
      axi_read(REG_CORRECTED + 12'(4 * c), value);
    end
  endtask

  task automatic clear_and_wait();
    int clears_before;
    clears_before = clears_taken;
    axi_write(REG_CTRL, CTRL_CLEAR);
    while (clears_taken == clears_before) begin
      @(tick);
    end
  endtask

  task automatic anchor_tag();
    logic [31:0] status;
    rotations(2);
    axi_read(REG_STATUS, status);
    tag_anchor = status[7:4];
    epoch_anchor = epoch;
    tag_anchored = 1'b1;
    note_epoch(edge_count);
  endtask

  task automatic pulse_sync(input int at_rot);
    sync_wanted_rot = at_rot;
    sync_wanted = 1'b1;
    while (sync_wanted) begin
      @(tick);
    end
  endtask

  // Reset, sync, then rows_clean and a clear so that the bloom is swept and counts are zero.
  // From a random start the half-clock registers may need an align window before the reset reaches them.
  task automatic start_up(input bit clean);
    steps(48);
    rows_enabled = 1'b1;
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    lane_rst_n = '1;
    steps(6);
    pulse_sync(-1);
    while (!rot_known || !lanes_released) begin
      @(tick);
    end
    if (clean) begin
      axi_write(REG_CTRL, CTRL_ROWS_CLEAN);
      clear_and_wait();
      anchor_tag();
    end
  endtask

  task automatic wait_sweep();
    until_rotation(sweep_last + 1);
  endtask

  task automatic wait_scrub_pass();
    int passes_before;
    passes_before = passes_finished;
    while (passes_finished == passes_before) begin
      @(tick);
    end
  endtask

  function automatic void send(input int lane, input longint capture_rotation, input int phase, input logic [127:0] key, input logic [15:0] length);
    planned_t entry;
    entry.key = key;
    entry.length = length;
    plan[lane][capture_rotation * 4 + (phase < 0 ? $urandom_range(3) : phase)] = entry;
  endfunction

  function automatic longint current_quarter();
    return rotation * 4 + rot / 4;
  endfunction

  function automatic void plan_key(input int lane, input longint quarter, input logic [127:0] key, input logic [15:0] length);
    planned_t entry;
    entry.key = key;
    entry.length = length;
    plan[lane][quarter] = entry;
  endfunction

  function automatic logic [15:0] short_length();
    return 16'($urandom_range(96, 64));
  endfunction

  function automatic void set_traffic(input int on, input int phase = -1);
    for (int lane = 0; lane < LANES; lane++) begin
      traffic[lane] = on;
      traffic_phase[lane] = phase;
      picked_phase[lane] = phase < 0 ? 3 : phase;
    end
  endfunction

  // Keys with chosen bloom words and bits, or a chosen sketch address
  function automatic logic [127:0] key_for_words(input int word [4], input int position [4]);
    logic [31:0] mask [6];
    logic [31:0] want [6];
    logic [127:0] key;
    for (int h = 0; h < 6; h++) begin
      mask[h] = 32'h0;
      want[h] = 32'h0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (word[g] >= 0) begin
        mask[g] = position[g] >= 0 ? 32'h1FFFF : 32'h1FFE0;
        want[g] = (32'(word[g]) << 5) | 32'(position[g] & 31);
      end
    end
    while (!solve_key(random_key(), seeds_active, mask, want, key)) begin
    end
    return key;
  endfunction

  function automatic logic [127:0] key_on_word(input int word, input bit distinct_bits);
    int words [4];
    int positions [4];
    for (int g = 0; g < 4; g++) begin
      words[g] = word;
      positions[g] = distinct_bits ? $urandom_range(31) : -1;
    end
    return key_for_words(words, positions);
  endfunction

  function automatic logic [127:0] key_on_counter(input int row, input logic [20:0] address);
    logic [31:0] mask [6];
    logic [31:0] want [6];
    logic [127:0] key;
    for (int h = 0; h < 6; h++) begin
      mask[h] = 32'h0;
      want[h] = 32'h0;
    end
    mask[GROUPS + row] = 32'h1F_FFFF;
    want[GROUPS + row] = 32'(address);
    while (!solve_key(random_key(), seeds_active, mask, want, key)) begin
    end
    return key;
  endfunction

  // A key whose counter is one address in both rows
  function automatic logic [127:0] key_on_both_counters(input logic [20:0] address);
    logic [31:0] mask [6];
    logic [31:0] want [6];
    logic [127:0] key;
    for (int h = 0; h < 6; h++) begin
      mask[h] = 32'h0;
      want[h] = 32'h0;
    end
    for (int row = 0; row < 2; row++) begin
      mask[GROUPS + row] = 32'h1F_FFFF;
      want[GROUPS + row] = 32'(address);
    end
    while (!solve_key(random_key(), seeds_active, mask, want, key)) begin
    end
    return key;
  endfunction

  function automatic logic [20:0] counter_address(input logic [127:0] key, input int row);
    return key_hash(GROUPS + row, seeds_active, key);
  endfunction

  // Write a count with the current tag straight into both rows, as a PHY could
  function automatic void preload_count(input logic [127:0] key, input logic [31:0] count0, input logic [31:0] count1);
    logic [20:0] address0;
    logic [20:0] address1;
    address0 = counter_address(key, 0);
    address1 = counter_address(key, 1);
    row0.poke(address0, {4'(tag_of(epoch)), count0});
    row1.poke(address1, {4'(tag_of(epoch)), count1});
    model.set_counter(0, address0, epoch, count0);
    model.set_counter(1, address1, epoch, count1);
  endfunction

  task automatic drain();
    int waited;
    bit busy;
    waited = 0;
    busy = 1'b1;
    while (busy && waited < 64) begin
      rotations(1);
      waited++;
      busy = issued.size() != 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (queue_size(lane) != 0 || plan[lane].size() != 0 || key_valid[lane]) begin
          busy = 1'b1;
        end
      end
    end
    if (busy) begin
      fail("interface, Parser ports", "keys still in flight 64 rotations after traffic stopped");
    end
  endtask

  // Every counter of the current epoch holds its count, or a count in its range where an update was free
  function automatic void check_row_entry(input int row, input int unsigned address, input counter_t entry);
    logic [35:0] word;
    logic [31:0] count;
    word = row == 0 ? row0.peek(21'(address)) : row1.peek(21'(address));
    count = word[35:32] == 4'(tag_of(epoch)) ? word[31:0] : 32'h0;
    if (count < entry.low || count > entry.high || (entry.low == entry.high && word !== {4'(tag_of(epoch)), entry.low})) begin
      fail("interface, Table behaviour", $sformatf("row %0d address %0d holds %h, expected tag %0d and count %0d to %0d",
           row, address, word, tag_of(epoch), entry.low, entry.high));
    end
  endfunction

  task automatic check_rows();
    int unsigned address;
    if (!tag_anchored) begin
      return;
    end
    for (bit more = model.rows[0].first(address); more; more = model.rows[0].next(address)) begin
      if (model.rows[0][address].epoch == epoch) begin
        check_row_entry(0, address, model.rows[0][address]);
      end
    end
    for (bit more = model.rows[1].first(address); more; more = model.rows[1].next(address)) begin
      if (model.rows[1][address].epoch == epoch) begin
        check_row_entry(1, address, model.rows[1][address]);
      end
    end
  endtask

  task automatic finish_run();
    set_traffic(0);
    drain();
    rotations(4);
    read_all_registers();
    rotations(10);
    check_rows();
    if (deferred_reads.size() != 0) begin
      fail("bench", "counter reads left unchecked");
    end
    if (reports_checked == 0) begin
      fail("bench", "no report was checked");
    end
    $display("%s: %0d keys captured, %0d dropped, %0d reports checked, %0d clears, %0d align events, %0d core edges",
             test_name, keys_captured, keys_dropped, reports_checked, clears_taken, align_events, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s: %0d failed checks", test_name, errors);
    end
    $finish;
  endtask

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse8[i] = value[7 - i];
    end
  endfunction

  function automatic logic [31:0] reverse32(input logic [31:0] value);
    for (int i = 0; i < 32; i++) begin
      reverse32[i] = value[31 - i];
    end
  endfunction

  // CRC check values of the CRC catalogue over the ASCII string "123456789", for the polynomials it names
  function automatic void check_hashes();
    logic [127:0] plain;
    logic [127:0] reflected;
    logic [31:0] result;
    logic [7:0] character;
    logic [31:0] seeds_check [6];
    logic [127:0] key;
    plain = 128'h0;
    reflected = 128'h0;
    for (int i = 0; i < 9; i++) begin
      character = 8'h31 + 8'(i);
      plain = (plain << 8) | 128'(character);
      reflected = (reflected << 8) | 128'(reverse8(character));
    end
    result = crc32_bits(POLYNOMIAL[0], 32'hFFFF_FFFF, plain, 72);
    if (result != 32'h0376_E6E7) begin
      fail("interface, Hashes", $sformatf("CRC-32/MPEG-2 check value %h", result));
    end
    for (int h = 0; h < 6; h++) begin
      if (h == 2 || h == 3) begin
        continue;
      end
      result = crc32_bits(POLYNOMIAL[h], 32'hFFFF_FFFF, reflected, 72);
      result = reverse32(result) ^ 32'hFFFF_FFFF;
      if (result != (h == 0 ? 32'hCBF4_3926 : h == 1 ? 32'hE306_9283 : h == 4 ? 32'h1697_D06A : 32'h8731_5576)) begin
        fail("interface, Hashes", $sformatf("polynomial %h gives check value %h", POLYNOMIAL[h], result));
      end
    end
    result = crc32_bits(POLYNOMIAL[3], 32'h0, plain, 72);
    if (result != 32'h3010_BF7F) begin
      fail("interface, Hashes", $sformatf("CRC-32/AIXM check value %h", result));
    end
    for (int trial = 0; trial < 64; trial++) begin
      key = random_key();
      for (int h = 0; h < 6; h++) begin
        seeds_check[h] = $urandom();
        if (crc32(h, seeds_check[h], key) != crc32_bits(POLYNOMIAL[h], seeds_check[h], key, 128)) begin
          fail("bench", "table CRC differs from the bitwise one");
        end
      end
    end
  endfunction

  // Runs
  task automatic run_workload();
    longint first;
    int length;
    length = 1500;
    start_up(1'b1);
    axi_write(REG_THRESHOLD, 32'd20000);
    wait_sweep();
    for (int i = 0; i < 16; i++) begin
      elephant_keys.push_back(random_key());
    end
    elephant_percent = 6;
    returning_percent = 40;
    // keys captured in whole rotations of steady state, counted as they report
    set_traffic(1);
    first = rotation + 1;
    measure_from = first + 2;
    measure_to = first + length - 2;
    rotations(length);
    set_traffic(0);
    drain();
    $display("FIGURE throughput_mkeys %.2f", 1000.0 * measured_reports / (16.0 * period_ns * (measure_to - measure_from)));
    $display("FIGURE latency_qcycles %0d", latency_seen);
    if (latency_seen != REPORT_LATENCY) begin
      fail("interface, Parser ports", $sformatf("measured latency %0d quarter cycles", latency_seen));
    end
    if (measured_reports != 8 * (measure_to - measure_from)) begin
      fail("specification, Rotation and slots", $sformatf("%0d reports in %0d rotations at full rate", measured_reports, measure_to - measure_from));
    end
  endtask

  // Lookups to one word at offsets of 2 and 4 core cycles, in one rotation and across rotations
  task automatic run_bloom_collide();
    longint base;
    int word;
    int other;
    logic [127:0] keys [8];
    logic [15:0] length;
    logic [127:0] flow;
    logic [31:0] index;
    int words [4];
    int positions [4];
    int pair;
    int shift;
    start_up(1'b1);
    wait_sweep();
    for (int trial = 0; trial < 40; trial++) begin
      base = rotation + 2;
      word = $urandom_range(BLOOM_WORDS - 1);
      other = (word + 1 + $urandom_range(BLOOM_WORDS - 2)) % BLOOM_WORDS;
      length = short_length();
      for (int i = 0; i < 8; i++) begin
        keys[i] = key_on_word(word, 1'b1);
      end
      case (trial % 5)
        0: begin
          // lanes 0, 1 and 2: the E4 register, then the history register
          for (int lane = 0; lane < 3; lane++) begin
            send(lane, base, -1, keys[lane], length);
          end
        end
        1: begin
          // lanes 0 and 2 on one word with lane 1 elsewhere: the history register alone
          send(0, base, -1, keys[0], length);
          send(1, base, -1, key_on_word(other, 1'b1), length);
          send(2, base, -1, keys[2], length);
        end
        2: begin
          // lane 7 and the next rotation's lane 0, two cycles apart
          send(7, base, -1, keys[7], length);
          send(0, base + 1, -1, keys[0], length);
        end
        3: begin
          // four cycles apart across the rotation core_edge
          send(6, base, -1, keys[6], length);
          send(7, base, -1, keys[7], length);
          send(0, base + 1, -1, keys[0], length);
          send(1, base + 1, -1, keys[1], length);
        end
        default: begin
          // every lane on one word, and one key twice in a row
          for (int lane = 0; lane < LANES; lane++) begin
            send(lane, base, -1, keys[lane], length);
          end
          send(3, base + 1, -1, keys[5], length);
          send(4, base + 1, -1, keys[5], length);
        end
      endcase
      // each key again, now all bits must read as set
      for (int lane = 0; lane < LANES; lane++) begin
        send(lane, base + 3, -1, keys[(lane + 3) % LANES], length);
      end
      rotations(5);
    end

    // index decoding: a key that differs from an earlier one in one index bit of one group comes from
    // another lane and finds that bit clear, then the earlier key comes again from a third lane
    pair = 0;
    for (int batch = 0; pair < GROUPS * 17; batch++) begin
      base = rotation + 2;
      length = short_length();
      shift = 1 + batch % 7;
      for (int lane = 0; lane < LANES && pair < GROUPS * 17; lane++) begin
        flow = random_key();
        for (int g = 0; g < 4; g++) begin
          index = g < GROUPS ? key_hash(g, seeds_active, flow) & 32'h1FFFF : 32'h0;
          if (g == pair / 17) begin
            index = index ^ (32'h1 << (pair % 17));
          end
          words[g] = g < GROUPS ? int'(index >> 5) : -1;
          positions[g] = g < GROUPS ? int'(index & 32'h1F) : -1;
        end
        send(lane, base, -1, flow, length);
        send((lane + shift) % LANES, base + 1, -1, key_for_words(words, positions), length);
        send((lane + 8 - shift) % LANES, base + 2, -1, flow, length);
        pair++;
      end
      rotations(4);
    end
  endtask

  // Keys on one counter back to back and within the window, counters sharing one row, saturation
  task automatic run_sketch_window();
    longint base;
    logic [127:0] key;
    logic [127:0] partner;
    logic [15:0] length;
    int first_lane;
    int distance;
    start_up(1'b1);
    axi_write(REG_THRESHOLD, 32'd6000);
    wait_sweep();

    // one key from every lane in three rotations running
    for (int trial = 0; trial < 4; trial++) begin
      base = rotation + 2;
      key = random_key();
      for (int r = 0; r < 3; r++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          send(lane, base + r, -1, key, short_length());
        end
      end
      rotations(4);
    end

    // two keys on one counter at every distance up to 24 half cycles
    for (distance = 1; distance <= 24; distance++) begin
      base = rotation + 2;
      key = random_key();
      first_lane = $urandom_range(7);
      send(first_lane, base, -1, key, short_length());
      send((first_lane + distance) % LANES, base + (first_lane + distance) / LANES, -1, key, short_length());
      rotations(4);
    end

    // counters shared in one row only, so the rows hold different counts
    for (int trial = 0; trial < 12; trial++) begin
      base = rotation + 2;
      key = random_key();
      partner = key_on_counter(trial % 2, counter_address(key, trial % 2));
      length = 16'($urandom_range(1500, 64));
      send(0, base, -1, key, length);
      send(1, base, -1, partner, short_length());
      send(2 + trial % 6, base + 1, -1, key, short_length());
      send(3 + trial % 5, base + 2, -1, partner, short_length());
      send(5, base + 3, -1, key, short_length());
      rotations(6);
    end

    // saturation at 2^32 - 1, from one row and from both
    for (int trial = 0; trial < 6; trial++) begin
      drain();
      key = random_key();
      if (trial % 2 == 0) begin
        preload_count(key, 32'hFFFF_F000 + $urandom_range(4095), 32'hFFFF_F000 + $urandom_range(4095));
      end else begin
        preload_count(key, 32'hFFFF_FFFF, 32'($urandom_range(1000)));
      end
      base = rotation + 2;
      for (int lane = 0; lane < LANES; lane++) begin
        send(lane, base + lane / 4, -1, key, 16'($urandom_range(65535, 1000)));
      end
      rotations(4);
    end

    // a new threshold while keys flow: keys in between may use either value
    set_traffic(1);
    returning_percent = 70;
    rotations(20);
    axi_write(REG_THRESHOLD, 32'd150);
    rotations(20);
    axi_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    rotations(10);
  endtask

  // Flags during and after a sweep, and the history register across the sweep's start
  task automatic run_sweep();
    longint base;
    longint clear_rotation;
    logic [127:0] flow;
    logic [127:0] candidates [longint];
    logic [127:0] last_before;
    logic [127:0] after;
    int words [4];
    int positions [4];
    logic [31:0] status;
    start_up(1'b1);
    wait_sweep();

    // one flow alone on lane 2 through a clear, with other keys on lanes 0 and 5
    flow = random_key();
    traffic[0] = 1;
    traffic[5] = 1;
    base = rotation + 1;
    for (longint r = base; r < base + 330; r++) begin
      send(2, r, -1, flow, short_length());
    end
    rotations(30);
    clear_and_wait();
    rotations(40);
    axi_read(REG_STATUS, status);
    axi_read(REG_SWEEP_KEYS, status);
    wait_sweep();
    rotations(40);

    // lane 7 takes a new key every rotation, so the last key before the next clear is known afterwards
    base = rotation + 2;
    for (longint r = base; r < base + 40; r++) begin
      candidates[r] = random_key();
      send(7, r, -1, candidates[r], short_length());
    end
    rotations(12);
    clear_and_wait();
    clear_rotation = last_clear_rotation;
    if (!candidates.exists(clear_rotation - 2)) begin
      fail("bench", "the clear came outside the planned keys");
      return;
    end
    last_before = candidates[clear_rotation - 2];

    // the first lookup after the sweep hits the words of the last write before it, then that key comes again
    traffic[0] = 0;
    traffic[5] = 0;
    for (int g = 0; g < 4; g++) begin
      words[g] = g < GROUPS ? int'(key_hash(g, seeds_active, last_before)) >> 5 & 32'hFFF : -1;
      positions[g] = -1;
    end
    after = key_for_words(words, positions);
    until_rotation(clear_rotation + SWEEP_ROTATIONS - 3);
    send(0, clear_rotation + SWEEP_ROTATIONS - 1, -1, after, short_length());
    send(0, clear_rotation + SWEEP_ROTATIONS + 2, -1, last_before, short_length());
    rotations(10);
    traffic[0] = 1;
    rotations(40);
  endtask

  // An elephant flow across clears, with register reads and writes that meet each other and the clear
  task automatic run_epoch_clear();
    longint base;
    logic [127:0] flow;
    logic [31:0] value;
    int write_id;
    int read_id;
    start_up(1'b1);
    axi_write(REG_THRESHOLD, 32'd1_000_000);
    wait_sweep();
    flow = random_key();
    elephant_keys.push_back(flow);
    for (int trial = 0; trial < 3; trial++) begin
      base = rotation + 1;
      for (longint r = base; r < base + 260; r++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (lane < 6 || r % 3 != 0) begin
            send(lane, r, -1, flow, 16'd1500);
          end
        end
      end
      until_rotation(base + 100 + 20 * trial);

      // the clear meets a STATUS read, then a THRESHOLD write meets its own read
      read_id = axi_start(1'b0, REG_STATUS, 32'h0, trial, 0);
      write_id = axi_start(1'b1, REG_CTRL, CTRL_CLEAR, 0, trial);
      axi_wait(write_id);
      axi_wait(read_id);
      write_id = axi_start(1'b1, REG_THRESHOLD, 32'd1_000_000 + 32'(trial), trial, 1);
      read_id = axi_start(1'b0, REG_THRESHOLD, 32'h0, 1, 0);
      axi_wait(write_id);
      axi_wait(read_id);
      axi_read(REG_STATUS, value);
      until_rotation(base + 262);
      wait_sweep();
    end
    set_traffic(1);
    elephant_percent = 30;
    rotations(40);

    // keys in the slots of lanes 0 to 3 take no step of the scrub walk
    set_traffic(0);
    elephant_percent = 0;
    drain();
    for (int lane = 0; lane < 4; lane++) begin
      traffic[lane] = 1;
    end
    row0.clear_log();
    row0.log_writes = 1'b1;
    rotations(100);
    row0.log_writes = 1'b0;
    set_traffic(0);
    drain();
    check_scrub_between_keys();
    row0.clear_log();
  endtask

  // Clears back to back at full load until the scrub age holds one, then its release
  task automatic run_clear_hold();
    logic [31:0] status;
    longint held_epoch;
    start_up(1'b1);
    returning_percent = 50;
    set_traffic(1);
    while (scrub_age < 15) begin
      clear_and_wait();
      axi_write(REG_CTRL, CTRL_CLEAR);
      axi_read(REG_STATUS, status);
      if (!status[0]) begin
        fail("interface, Hold of a clear", "a clear written during a sweep does not read as pending");
      end
      while (clear_waiting && scrub_age < 15) begin
        @(tick);
      end
      if (scrub_age == 15) begin
        break;
      end
    end
    if (!clear_waiting) begin
      axi_write(REG_CTRL, CTRL_CLEAR);
    end
    wait_sweep();

    // held by the scrub age, with traffic going on
    held_epoch = epoch;
    rotations(200);
    axi_read(REG_STATUS, status);
    if (!status[0] || status[12:8] != 15) begin
      fail("interface, Hold of a clear", $sformatf("STATUS %h while a clear is held at scrub age 15", status));
    end
    if (epoch != held_epoch || !clear_waiting) begin
      fail("bench", "the model let the held clear go");
    end

    // the rows are zeroed as a PHY would, rows_clean lets the held clear go
    set_traffic(0);
    drain();
    row0.fill(0, 4'h0);
    row1.fill(0, 4'h0);
    axi_write(REG_CTRL, CTRL_ROWS_CLEAN);
    while (clear_waiting) begin
      @(tick);
    end
    rotations(4);
    axi_read(REG_STATUS, status);
    set_traffic(1);
    rotations(150);

    // The pass that began after the reset ends after rows_clean, so the age stays as rows_clean and
    // the later clears set it. Every clear of the run falls inside that pass.
    set_traffic(0);
    drain();
    wait_scrub_pass_wrap_on_lane6();
    rotations(8);
    axi_read(REG_STATUS, status);
    if (status[12:8] != 5'(scrub_age)) begin
      fail("interface, Registers, STATUS scrub age", $sformatf("%0d after a pass that began before rows_clean, expected %0d", status[12:8], scrub_age));
    end
  endtask

  // The last addresses of a pass with a key in every slot but lane 6's: the walk then steps only in
  // lane 6's slot, so address 0 comes up in that slot, which carries nothing, and no slot scrubs
  // until the keys stop (interface, Scrub). The keys start 512 addresses before the pass's last.
  task automatic wait_scrub_pass_wrap_on_lane6();
    longint reads_before;
    longint reads_at_end;
    longint target;
    longint first_address;
    while (scrub_last_address < 21'h1F_FE00) begin
      @(tick);
    end
    set_traffic(1);
    traffic[6] = 0;
    rotations(4);
    reads_before = scrub_reads;
    wait_scrub_pass();
    reads_at_end = scrub_reads;
    if (reads_at_end - reads_before < 64) begin
      fail("bench", $sformatf("%0d scrub reads before the pass's last address with keys in every slot but lane 6's",
           reads_at_end - reads_before));
    end
    target = rotation + 64;
    first_address = -1;
    while (rotation < target) begin
      @(tick);
      if (first_address < 0 && scrub_reads != reads_at_end) begin
        first_address = scrub_last_address;
      end
    end
    if (scrub_reads != reads_at_end) begin
      fail("interface, Scrub", $sformatf("%0d scrub reads in 64 rotations after the pass's last address, the first of address %0d, with keys in every slot but lane 6's, expected none",
           scrub_reads - reads_at_end, first_address));
    end
    set_traffic(0);
    drain();
  endtask

  function automatic void check_scrub(input logic [3:0] tag);
    logic [20:0] expected;
    logic [35:0] old;
    int count;
    count = row0.logged_address.size();
    if (count < 700 || row1.logged_address.size() != count) begin
      fail("interface, Scrub", $sformatf("%0d and %0d scrub writes in 100 idle rotations", count, row1.logged_address.size()));
      return;
    end
    // the first writes belong to reads made before the rows were filled
    expected = row0.logged_address[24];
    for (int i = 24; i < count; i++) begin
      if (row0.logged_address[i] != expected || row1.logged_address[i] != expected) begin
        fail("interface, Scrub", $sformatf("scrub write %0d goes to %0d and %0d, expected %0d", i, row0.logged_address[i], row1.logged_address[i], expected));
        return;
      end
      old = row0.logged_old[i];
      if (row0.logged_data[i] != {tag, old[35:32] == tag ? old[31:0] : 32'h0}) begin
        fail("interface, Scrub", $sformatf("row 0 address %0d held %h and was scrubbed to %h", expected, old, row0.logged_data[i]));
        return;
      end
      old = row1.logged_old[i];
      if (row1.logged_data[i] != {tag, old[35:32] == tag ? old[31:0] : 32'h0}) begin
        fail("interface, Scrub", $sformatf("row 1 address %0d held %h and was scrubbed to %h", expected, old, row1.logged_data[i]));
        return;
      end
      expected = expected + 1;
    end
  endfunction

  // A key's sketch address is random, so a write near the walk that is not the next address is a
  // scrub write that skipped addresses
  function automatic void check_scrub_between_keys();
    logic [20:0] expected;
    int scrubbed;
    int start;
    start = 0;
    while (start + 1 < row0.logged_address.size() && row0.logged_address[start + 1] != row0.logged_address[start] + 21'd1) begin
      start++;
    end
    expected = row0.logged_address[start];
    scrubbed = 0;
    for (int i = start; i < row0.logged_address.size(); i++) begin
      if (row0.logged_address[i] == expected) begin
        expected = expected + 1;
        scrubbed++;
      end else if (row0.logged_address[i] - expected < 21'd8) begin
        fail("interface, Scrub", $sformatf("scrub write to %0d with keys in other slots, expected %0d", row0.logged_address[i], expected));
        return;
      end
    end
    if (scrubbed < 300) begin
      fail("interface, Scrub", $sformatf("%0d scrub writes in 100 rotations with four lanes idle", scrubbed));
    end
  endfunction

  // The start-up pass over rows with random and matching tags
  task automatic run_startup();
    logic [31:0] status;
    logic [3:0] tag;
    longint pass_half_edge;
    longint first_write;
    logic [20:0] expected_address;
    logic [35:0] word;
    int checked;
    start_up(1'b0);
    axi_read(REG_STATUS, status);
    tag = status[7:4];
    if (tag != 0) begin
      fail("interface, Registers", $sformatf("epoch tag %0d after core reset", tag));
    end
    rows_enabled = 1'b0;
    row0.fill(1, tag);
    row1.fill(2, tag);
    row0.clear_log();
    row1.clear_log();
    rows_enabled = 1'b1;

    // with no keys every slot scrubs: consecutive addresses in both rows, stale counts become 0 with the tag
    row0.log_writes = 1'b1;
    row1.log_writes = 1'b1;
    rotations(100);
    row0.log_writes = 1'b0;
    row1.log_writes = 1'b0;
    check_scrub(tag);
    row0.clear_log();
    row1.clear_log();

    // the first complete pass after the reset, with no clear in it, takes the age from 15 to 0
    wait_scrub_pass();
    rotations(8);
    axi_read(REG_STATUS, status);
    if (status[12:8] != 0) begin
      fail("interface, Registers, STATUS scrub age", $sformatf("%0d after a complete scrub pass with no clear since the reset", status[12:8]));
    end

    // keys before the pass report arbitrary counts, so they start with it and are refused
    row0.log_writes = 1'b1;
    row1.log_writes = 1'b1;
    axi_write(REG_CTRL, CTRL_STARTUP);
    while (!startup_running) begin
      @(tick);
    end
    set_traffic(1);
    pass_half_edge = row0.half_edges;
    rotations(4);
    axi_read(REG_STATUS, status);
    tag = status[7:4];
    tag_anchor = tag;
    epoch_anchor = epoch;
    tag_anchored = 1'b1;
    if (!status[1] || !status[2]) begin
      fail("interface, Start-up pass", $sformatf("STATUS %h in a start-up pass", status));
    end

    // a clear during the pass is held
    axi_write(REG_CTRL, CTRL_CLEAR);
    rotations(700);
    axi_read(REG_STATUS, status);
    if (!status[0] || !status[1]) begin
      fail("interface, Hold of a clear", $sformatf("STATUS %h with a clear written during a start-up pass", status));
    end
    set_traffic(0);
    drain();
    row0.log_writes = 1'b0;
    row1.log_writes = 1'b0;

    // the pass starts at address 0 and then writes count 0 with the tag at consecutive addresses, and nothing else
    first_write = -1;
    checked = 0;
    for (int i = 0; i < row0.logged_address.size(); i++) begin
      if (row0.logged_edge[i] < pass_half_edge) begin
        continue;
      end
      if (first_write < 0) begin
        if (row0.logged_address[i] != 0 || row0.logged_data[i] != {tag, 32'h0}) begin
          if (row0.logged_edge[i] > pass_half_edge + 64) begin
            fail("interface, Scrub", "no start-up pass write to address 0 within 64 half cycles of the pass");
            break;
          end
          continue;
        end
        first_write = i;
        expected_address = 0;
      end
      if (row0.logged_address[i] != expected_address || row0.logged_data[i] != {tag, 32'h0}) begin
        fail("interface, Start-up pass", $sformatf("pass write %0d: address %0d data %h, expected address %0d data %h",
             checked, row0.logged_address[i], row0.logged_data[i], expected_address, {tag, 32'h0}));
        break;
      end
      expected_address = expected_address + 1;
      checked++;
    end
    if (checked < 4096) begin
      fail("interface, Start-up pass", $sformatf("only %0d consecutive pass writes seen in row 0", checked));
    end
    for (int address = 0; address < 4096; address++) begin
      word = row1.peek(21'(address));
      if (word != {tag, 32'h0}) begin
        fail("interface, Start-up pass", $sformatf("row 1 address %0d holds %h after the pass went by", address, word));
        break;
      end
      word = row0.peek(21'(address));
      if (word != {tag, 32'h0}) begin
        fail("interface, Start-up pass", $sformatf("row 0 address %0d holds %h after the pass went by", address, word));
        break;
      end
    end
    if (row1.logged_address.size() != row0.logged_address.size()) begin
      fail("interface, Start-up pass", "the two rows see different numbers of writes");
    end
    row0.clear_log();
    row1.clear_log();
    // counts stay unknown to the model until the pass ends
    tag_anchored = 1'b0;
  endtask

  // Seeds staged, read back and applied at a clear, then threshold switches on every half edge
  task automatic run_seeds();
    logic [31:0] value;
    logic [31:0] seeds [6];
    int id;
    logic [7:0] phases_seen;
    longint write_start;
    longint write_latency;
    longint first_bvalid;
    longint zero_before;
    start_up(1'b1);
    wait_sweep();
    returning_percent = 60;
    set_traffic(1);
    rotations(30);
    for (int h = 0; h < 6; h++) begin
      seeds[h] = $urandom();
      axi_write(REG_SEED0 + 12'(4 * h), seeds[h]);
    end
    for (int h = 0; h < 6; h++) begin
      axi_read(REG_SEED0 + 12'(4 * h), value);
    end

    // read-only and unmapped registers ignore writes, and CTRL reads as 0
    axi_write(REG_STATUS, $urandom());
    axi_write(REG_DROPPED, $urandom());
    axi_write(REG_SWEEP_KEYS, $urandom());
    axi_write(12'h0C0, $urandom());
    axi_write(12'hFFC, $urandom());
    axi_write(REG_CTRL, 32'h0);
    axi_read(REG_CTRL, value);
    axi_read(12'h0C0, value);
    axi_read(12'hFFC, value);
    axi_read(12'h00C, value);
    read_all_registers();
    rotations(30);
    clear_and_wait();
    rotations(60);
    wait_sweep();
    rotations(60);
    for (int h = 0; h < 6; h++) begin
      axi_write(REG_SEED0 + 12'(4 * h), ~seeds[h]);
    end
    rotations(20);
    clear_and_wait();
    wait_sweep();
    rotations(60);

    // Thresholds of 1 and all ones in turn, so that every key shows which value it met. The writes
    // start at each odd count, which puts their BVALID on every half edge of the rotation.
    ready_stall_percent = 0;
    phases_seen = '0;
    for (int write = 0; write < 16; write++) begin
      while (rot != 2 * (write % 8) + 1) begin
        @(tick);
      end
      id = axi_start(1'b1, REG_THRESHOLD, write % 2 == 0 ? 32'd1 : 32'hFFFF_FFFF, write / 8, 0);
      axi_wait(id);
      phases_seen[((axi_ops[id].bvalid_edge - rotation_start[rotation]) & 15) / 2] = 1'b1;
      rotations(6);
    end
    if (phases_seen != '1) begin
      fail("bench", $sformatf("threshold writes met only the half edges %b", phases_seen));
    end

    // A second threshold write one, two or three rotations after the first: 0 with BVALID at count 12 of
    // rotation R, then all ones with BVALID at count 14 of rotation R + d. Each applies at exactly the fourth
    // rotation start after its BVALID (interface, Sketch), so every key issued in rotations R + 4 to R + 3 + d
    // reports heavy and every key issued before or after them does not. Every lane offers a fresh key in every
    // rotation, and the model holds one threshold for each issue rotation, so each key's flag is checked exactly.
    returning_percent = 0;
    while (rot != 1) begin
      @(tick);
    end
    write_start = edge_count;
    id = axi_start(1'b1, REG_THRESHOLD, 32'hFFFF_FFFF, 0, 0);
    axi_wait(id);
    write_latency = axi_ops[id].bvalid_edge - write_start;
    rotations(6);
    for (int d = 1; d <= 3; d++) begin
      zero_before = zero_threshold_reports;
      first_bvalid = rotation_start[rotation] + 16 * 2 + 12;
      axi_write_bvalid_at(REG_THRESHOLD, 32'h0, first_bvalid, write_latency);
      axi_write_bvalid_at(REG_THRESHOLD, 32'hFFFF_FFFF, first_bvalid + 16 * d + 2, write_latency);
      rotations(16);
      if (zero_threshold_reports - zero_before != 8 * d) begin
        fail("bench", $sformatf("%0d keys met a threshold of 0 with the second write %0d rotations after the first, expected %0d",
             zero_threshold_reports - zero_before, d, 8 * d));
      end
    end
    ready_stall_percent = 20;
    returning_percent = 60;
  endtask

  // Keys at every phase, back to back across rotation edges, and more than one key in a rotation
  task automatic run_ingress();
    int phases [17] = '{0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3, 0};
    longint base;
    int phase;
    start_up(1'b1);
    wait_sweep();
    returning_percent = 50;
    for (int round = 0; round < 4; round++) begin
      base = rotation + 2;
      for (int step = 0; step < 17; step++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          phase = phases[(step + 2 * lane + round) % 17];
          send(lane, base + step, phase, random_key(), short_length());
          if ((step + lane + round) % 5 == 0 && phase < 3) begin
            // a second key in this rotation is dropped
            send(lane, base + step, phase + 1 + $urandom_range(2 - phase), random_key(), short_length());
          end
          if ((step + lane) % 7 == 3 && phase == 0) begin
            send(lane, base + step, 1, random_key(), short_length());
            send(lane, base + step, 2, random_key(), short_length());
            send(lane, base + step, 3, random_key(), short_length());
          end
        end
      end
      rotations(20);
    end

    // phase 3 and then phase 0 of six rotations running: seven keys in flight on one lane
    for (int lane = 0; lane < LANES; lane++) begin
      base = rotation + 2;
      send(lane, base, 3, random_key(), short_length());
      for (int r = 1; r <= 6; r++) begin
        send(lane, base + r, 0, random_key(), short_length());
      end
      if (lane % 2 == 1) begin
        rotations(4);
      end
    end
    rotations(8);
  endtask

  // Each reset alone in mid-traffic, and an access in the first cycle after it ends
  task automatic run_resets();
    logic [31:0] value;
    int write_id;
    int read_id;
    int kept_read;
    int clears_before_write;
    int lane;
    longint base;
    longint quarter;
    int begin_rot;
    int length;
    logic [31:0] status;
    logic [127:0] before_reset [LANES][3];
    start_up(1'b1);
    wait_sweep();
    axi_write(REG_THRESHOLD, 32'd400);
    for (int h = 0; h < HASHES; h++) begin
      axi_write(REG_SEED0 + 12'(4 * h), $urandom());
    end
    clear_and_wait();
    wait_sweep();
    returning_percent = 60;
    set_traffic(1);
    rotations(20);

    // one lane alone, lane 3 three times and then every lane in turn; keys are driven at every quarter core_edge
    // after it ends, so the first core_edge that can take one does
    for (int trial = 0; trial < 3 + LANES; trial++) begin
      lane = trial < 3 ? 3 : trial - 3;
      steps($urandom_range(15));
      lane_rst_n[lane] = 1'b0;
      steps(8 * (2 + trial % 3) + $urandom_range(7));
      lane_rst_n[lane] = 1'b1;
      traffic[lane] = 0;
      for (int i = 1; i <= 8; i++) begin
        plan_key(lane, current_quarter() + 1 + i, random_key(), short_length());
      end
      rotations(4);
      traffic[lane] = 1;
      rotations(10);
    end

    // AXI alone; reads in the first half cycle after it ends, seeds and threshold survive
    for (int trial = 0; trial < 2; trial++) begin
      while (axi_clk) begin
        @(tick);
      end
      axi_aresetn = 1'b0;
      steps(12 + 2 * trial);
      axi_aresetn = 1'b1;
      read_id = axi_start(1'b0, REG_THRESHOLD, 32'h0, 0, 0);
      write_id = axi_start(1'b1, REG_THRESHOLD, 32'd400 + 32'(trial), 0, 0);
      axi_wait(read_id);
      axi_wait(write_id);
      for (int h = 0; h < 6; h++) begin
        axi_read(REG_SEED0 + 12'(4 * h), value);
      end
      rotations(8);
    end

    // core alone: an address accepted before it with its data after, a read accepted just before it,
    // a misaligned sync pulse inside it, and accesses as soon as it ends
    write_id = axi_start(1'b1, REG_THRESHOLD, 32'd777, 0, 12);
    while (axi_ops[write_id].address_edge < 0) begin
      @(tick);
    end
    ready_stall_percent = 0;
    kept_read = axi_start(1'b0, REG_SEED0, 32'h0, 0, 0);
    while (axi_ops[kept_read].address_edge < 0) begin
      @(tick);
    end
    core_rst_n = 1'b0;
    steps(8);
    ready_stall_percent = 20;
    pulse_sync((rot + 7) % 16);
    steps(12 + $urandom_range(9));
    core_rst_n = 1'b1;
    read_id = axi_start(1'b0, REG_STATUS, 32'h0, 0, 0);

    // keys at every rotation start once the align event is over, so the first one the lanes may take is offered
    set_traffic(0);
    while (align_active) begin
      @(tick);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (longint r = rotation + 1; r < rotation + 6; r++) begin
        send(lane, r, 0, random_key(), short_length());
      end
    end
    while (!lanes_released) begin
      @(tick);
    end
    axi_wait(write_id);
    axi_wait(read_id);
    axi_wait(kept_read);
    // answered before the reset took effect, or else after the release with the reset value
    if (axi_ops[kept_read].response_edge > core_reset_begin_edge + 1
        && (axi_ops[kept_read].response_edge < lanes_released_edge || axi_ops[kept_read].read_data != 32'h0)) begin
      fail("interface, Resets", $sformatf("a read accepted before core reset returns %h at edge %0d, the release is at %0d",
           axi_ops[kept_read].read_data, axi_ops[kept_read].response_edge, lanes_released_edge));
    end
    if (axi_ops[write_id].bvalid_edge < lanes_released_edge) begin
      fail("interface, Resets", "BVALID of a write kept across core reset rises before the lanes' release");
    end
    axi_read(REG_THRESHOLD, value);
    if (value != 32'd777) begin
      fail("interface, Resets", $sformatf("a write whose address came before core reset reads back %0d", value));
    end
    // rows_clean acts before the clear in one write, so the age does not hold it
    clears_before_write = clears_taken;
    axi_write(REG_CTRL, CTRL_ROWS_CLEAN | CTRL_CLEAR);
    while (clears_taken == clears_before_write) begin
      @(tick);
    end
    anchor_tag();
    set_traffic(1);
    rotations(40);
    read_all_registers();
    rotations(20);

    // Short core resets in traffic. In even trials every lane holds a phase 0 key when the reset takes
    // effect, and the reset ends before that key's issue, so it must be lost. Odd trials end the reset
    // at other phases of the rotation. Keys are offered at every quarter edge until after the release.
    for (int trial = 0; trial < 10; trial++) begin
      base = rotation + 2;
      for (int l = 0; l < LANES; l++) begin
        send(l, base, 0, random_key(), short_length());
      end
      until_rotation(base);
      begin_rot = 2 + trial % 5;
      if (trial % 2 == 0) begin
        length = 4 + (trial / 2) % 3;
      end else begin
        // the reset ends at the edge where rot becomes 0, 2, 4, 6 or 8
        length = 16 + ((trial - 1 - begin_rot - 2) & 15);
      end
      while (rot != begin_rot) begin
        @(tick);
      end
      before_reset = recent_keys;
      core_rst_n = 1'b0;
      steps(length);
      core_rst_n = 1'b1;
      read_id = axi_start(1'b0, REG_STATUS, 32'h0, 0, 0);
      quarter = current_quarter();
      for (int i = 2; i <= 40; i++) begin
        for (int l = 0; l < LANES; l++) begin
          plan_key(l, quarter + i, random_key(), short_length());
        end
      end
      while (!lanes_released) begin
        @(tick);
      end
      axi_wait(read_id);
      // the keys last issued before the reset come again, and their counts start from 0
      until_rotation(quarter / 4 + 11);
      for (int r = 0; r < 3; r++) begin
        for (int l = 0; l < LANES; l++) begin
          send(l, rotation + 2 + r, -1, before_reset[l][r], short_length());
        end
      end
      rotations(12);
    end

    // after core reset the scrub age is 15, and with idle slots between keys a clear stays held
    // until rows_clean, however long the traffic runs
    for (int l = 0; l < LANES; l++) begin
      traffic[l] = l % 2;
    end
    rotations(10);
    clears_before_write = clears_taken;
    axi_write(REG_CTRL, CTRL_CLEAR);
    rotations(60);
    axi_read(REG_STATUS, status);
    if (!status[0] || status[12:8] != 15 || clears_taken != clears_before_write) begin
      fail("interface, Hold of a clear", $sformatf("STATUS %h after core reset with a clear written and no rows_clean", status));
    end
    axi_write(REG_CTRL, CTRL_ROWS_CLEAN);
    while (clears_taken == clears_before_write) begin
      @(tick);
    end
    anchor_tag();
    rotations(10);
    axi_read(REG_STATUS, status);
    set_traffic(1);
    wait_sweep();
    rotations(20);

    // Counts of tag 0 kept across an epoch of tag 1 and a short core reset. After core reset the tag is 0
    // (interface, Registers), so these counts count again (Sketch), and the scrub rewrites them with the
    // current tag, 0, keeping them (Scrub). A core reset with the rows zeroed comes first, so that every
    // nonzero count carries tag 0 and rows_clean is allowed; then in each trial counters 0 to 15 of both
    // rows get counts 1,000 to 1,015 with tag 0 as a PHY could write them, CTRL gets rows_clean and clear
    // (tag 1), and with no keys offered core_rst_n falls at count 1 of a rotation for 2 or 8 core edges.
    // The rows are kept through that reset. After the release a key of length 1 on counter 0 of both rows
    // reports 1,001, and every write to counters 0 to 15 from the reset on carries tag 0 and the old count.
    set_traffic(0);
    drain();
    while (rot != 3) begin
      @(tick);
    end
    core_rst_n = 1'b0;
    steps(6);
    core_rst_n = 1'b1;
    while (!lanes_released) begin
      @(tick);
    end
    for (int trial = 0; trial < 2; trial++) begin
      // the scrub restarted at address 0 has passed counters 0 to 15
      rotations(8);
      if (tag_of(epoch) != 0) begin
        fail("bench", $sformatf("the model's tag is %0d after core reset", tag_of(epoch)));
      end
      for (int address = 0; address < 16; address++) begin
        row0.poke(21'(address), {4'h0, 32'(1000 + address)});
        row1.poke(21'(address), {4'h0, 32'(1000 + address)});
        model.set_counter(0, 21'(address), epoch, 32'(1000 + address));
        model.set_counter(1, 21'(address), epoch, 32'(1000 + address));
      end
      clears_before_write = clears_taken;
      axi_write(REG_CTRL, CTRL_ROWS_CLEAN | CTRL_CLEAR);
      while (clears_taken == clears_before_write) begin
        @(tick);
      end
      rotations(2);
      axi_read(REG_STATUS, status);
      while (rot != 1) begin
        @(tick);
      end
      rows_kept_in_reset = 1'b1;
      row0.clear_log();
      row1.clear_log();
      row0.log_writes = 1'b1;
      row1.log_writes = 1'b1;
      core_rst_n = 1'b0;
      steps(trial == 0 ? 2 : 8);
      core_rst_n = 1'b1;
      read_id = axi_start(1'b0, REG_STATUS, 32'h0, 0, 0);
      while (!lanes_released) begin
        @(tick);
      end
      axi_wait(read_id);
      rows_kept_in_reset = 1'b0;
      // tag 0 again: the kept counts are the new epoch's
      for (int address = 0; address < 16; address++) begin
        model.set_counter(0, 21'(address), epoch, 32'(1000 + address));
        model.set_counter(1, 21'(address), epoch, 32'(1000 + address));
      end
      send(trial == 0 ? 7 : 0, rotation + 1, -1, key_on_both_counters(21'h0), 16'd1);
      drain();
      row0.log_writes = 1'b0;
      row1.log_writes = 1'b0;
      check_kept_counts(trial == 0 ? 2 : 8);
      row0.clear_log();
      row1.clear_log();
    end
  endtask

  // Writes to counters 0 to 15 since the log began: the scrub keeps each count of tag 0 with tag 0, and
  // the one key on counter 0 raises it to 1,001
  function automatic void check_kept_counts(input int low_edges);
    logic [35:0] expected;
    logic [35:0] word;
    logic [20:0] address;
    int seen;
    seen = 0;
    for (int row = 0; row < 2; row++) begin
      for (int i = 0; i < (row == 0 ? row0.logged_address.size() : row1.logged_address.size()); i++) begin
        address = row == 0 ? row0.logged_address[i] : row1.logged_address[i];
        word = row == 0 ? row0.logged_data[i] : row1.logged_data[i];
        if (address >= 16) begin
          continue;
        end
        seen++;
        expected = {4'h0, 32'(1000 + address)};
        if (address == 0 && word == {4'h0, 32'd1001}) begin
          continue;
        end
        if (word != expected) begin
          fail("interface, Scrub", $sformatf("after a core reset of %0d edges row %0d counter %0d is written %h, expected %h (tag 0 after core reset, count kept)",
               low_edges, row, address, word, expected));
          return;
        end
      end
    end
    $display("resets: core reset of %0d edges, %0d writes to counters 0 to 15 of both rows after it", low_edges, seen);
  endfunction

  // In shift every divider is bypassed, so each divided clock follows scan_clk
  function automatic void check_scan_clocks();
    if (pclk !== {LANES{scan_clk}} || axi_clk !== scan_clk || qdr0_clk !== scan_clk || qdr1_clk !== scan_clk) begin
      fail("interface, Lane and top boundary", $sformatf("in scan shift scan_clk is %0d but pclk %b, axi_clk %0d, qdr %0d%0d",
           scan_clk, pclk, axi_clk, qdr0_clk, qdr1_clk));
    end
  endfunction

  // Scan shift with both functional clocks stopped low
  task automatic scan_shift(input int cycles);
    axi_shifted = 1'b1;
    core_running = 1'b0;
    #(20.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(10.0);
    check_scan_clocks();
    scan_running = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      scan_in = 20'($urandom());
      for (int half = 0; half < 2; half++) begin
        @(scan_clk);
        #(1.0);
        check_scan_clocks();
      end
    end
    scan_running = 1'b0;
    #(20.0);
    scan_en = 1'b0;
    test_mode = 1'b0;
    #(10.0);
    if (axi_clk || qdr0_clk || qdr1_clk || pclk != '0) begin
      fail("interface, Sync and align events", $sformatf("divided clocks high after scan shift with the core clock stopped: axi_clk %0d, qdr %0d%0d, pclk %b",
           axi_clk, qdr0_clk, qdr1_clk, pclk));
    end

    // Phases are judged from the first functional edge. The clocks have been low since scan_clk stopped, so the
    // first low phase counts as long.
    clocks_checked = 1'b1;
    clocks_agree = 1'b1;
    half_seen = 1'b0;
    quarter_seen = '0;
    half_run = 4;
    quarter_run = '{default: 4};
  endtask

  // Aligned and misaligned sync pulses in traffic, and the first pulse after scan shift
  task automatic run_sync_align();
    int misaligned [9] = '{0, 2, 5, 8, 10, 14, 3, 15, 12};
    logic [31:0] value;
    longint first_base;
    longint base;
    start_up(1'b1);
    wait_sweep();
    returning_percent = 50;
    set_traffic(1);
    rotations(12);
    for (int i = 0; i < 4; i++) begin
      pulse_sync(13);
      rotations(2 + i);
    end
    rotations(8);
    for (int i = 0; i < 9; i++) begin
      pulse_sync(misaligned[i]);
      if (i % 3 == 1) begin
        // a pulse inside the event is ignored
        steps(2 + 4 * i / 3);
        pulse_sync(-1);
      end
      rotations(10);
      axi_read(REG_DROPPED, value);
      set_traffic(0);
      rotations(20);
      axi_read(REG_DROPPED, value);
      set_traffic(1);
    end

    // Seven keys in flight on every lane (a key at phase 3, then phase 0 keys in the next rotations),
    // flushed by a pulse. Trials are 31 rotations apart, so the pulses meet every entry of the key store.
    set_traffic(0);
    drain();
    first_base = rotation + 2;
    for (int trial = 0; trial < 10; trial++) begin
      base = first_base + 31 * trial;
      until_rotation(base - 1);
      for (int lane = 0; lane < LANES; lane++) begin
        send(lane, base, 3, random_key(), short_length());
        for (int r = 1; r <= (trial < 5 ? 5 : 6); r++) begin
          send(lane, base + r, 0, random_key(), short_length());
        end
      end
      if (trial < 5) begin
        until_rotation(base + 5);
        pulse_sync(8);
      end else begin
        until_rotation(base + 6);
        pulse_sync(2);
      end
      rotations(12);
      axi_read(REG_DROPPED, value);
    end

    // Four scan shifts of 64 to 67 cycles with 16 core edges between them, then core reset and the first sync.
    // The RTL's count runs on in shift, so the four exits leave it at every value mod 4. The first shift starts
    // with the half and quarter clocks high.
    set_traffic(0);
    drain();
    rotations(4);
    check_rows();
    rows_enabled = 1'b0;
    rot_known = 1'b0;
    for (int shift = 0; shift < 4; shift++) begin
      if (shift > 0) begin
        settled_from = edge_count + RESET_SETTLE;
        core_running = 1'b1;
        steps(16);
      end
      scan_shift(64 + shift);
    end
    core_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    lane_rst_n = '0;
    model.forget_bloom();
    settled_from = edge_count + RESET_SETTLE;
    core_running = 1'b1;
    steps(24);
    rows_enabled = 1'b1;
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    lane_rst_n = '1;
    steps(6);
    pulse_sync(-1);
    while (!rot_known || !lanes_released) begin
      @(tick);
    end
    axi_write(REG_CTRL, CTRL_ROWS_CLEAN);
    clear_and_wait();
    anchor_tag();
    wait_sweep();
    set_traffic(1);
    rotations(30);
  endtask

  // The macros and rows that hold one word in every group, from the writes of one lookup
  task automatic find_word(input int word, output int found [$], output int unsigned rows_found [$], output bit ok);
    int unsigned writes_before [SRAM_SLOTS];
    for (int i = 0; i < SRAM_SLOTS; i++) begin
      writes_before[i] = sram_writes[i];
    end
    send(0, rotation + 1, -1, key_on_word(word, 1'b1), short_length());
    drain();
    found.delete();
    rows_found.delete();
    for (int i = 0; i < int'(sram_instances); i++) begin
      if (sram_writes[i] != writes_before[i]) begin
        found.push_back(i);
        rows_found.push_back(sram_last_write_row[i]);
      end
    end
    ok = found.size() == GROUPS;
    if (!ok) begin
      fail("bench", $sformatf("one lookup wrote %0d macros, not %0d", found.size(), GROUPS));
      return;
    end

    // The forwarding registers keep the last word written, so a lookup of other words
    // goes in between; otherwise the next read of this word would not come from the macro.
    send(1, rotation + 1, -1, key_on_word((word + 1 + $urandom_range(BLOOM_WORDS - 2)) % BLOOM_WORDS, 1'b1), short_length());
    drain();
  endtask

  // Single and double errors on a word that two lookups read two and four cycles apart
  task automatic run_secded();
    int word;
    logic [127:0] first;
    logic [127:0] second;
    int found [$];
    int unsigned rows_found [$];
    longint base;
    logic [38:0] mask;
    int flip;
    int spacing;
    logic [31:0] value;
    bit ok;
    start_up(1'b1);
    wait_sweep();
    for (int trial = 0; trial < 8; trial++) begin
      drain();
      rotations(2);

      word = $urandom_range(BLOOM_WORDS - 1);
      find_word(word, found, rows_found, ok);
      if (!ok) begin
        continue;
      end

      // one or two bits flipped in each group's copy of the word
      for (int i = 0; i < GROUPS; i++) begin
        flip = $urandom_range(38);
        mask = 39'h1 << flip;
        if (trial % 2 == 1) begin
          mask = mask | (39'h1 << ((flip + 1 + $urandom_range(37)) % 39));
        end
        sram_flip(found[i], rows_found[i], mask);
        model.inject(i, word, trial % 2 == 1 ? 2 : 1);
      end
      steps(2);

      // two lookups of the word, 2 or 4 core cycles apart, in one rotation or across its core_edge
      first = key_on_word(word, 1'b1);
      second = key_on_word(word, 1'b1);
      base = rotation + 2;
      spacing = trial % 4;
      case (spacing)
        0: begin
          send(2, base, -1, first, short_length());
          send(3, base, -1, second, short_length());
        end
        1: begin
          send(4, base, -1, first, short_length());
          send(6, base, -1, second, short_length());
        end
        2: begin
          send(7, base, -1, first, short_length());
          send(0, base + 1, -1, second, short_length());
        end
        default: begin
          send(6, base, -1, first, short_length());
          send(0, base + 1, -1, second, short_length());
        end
      endcase
      send(5, base + 3, -1, first, short_length());
      send(1, base + 4, -1, key_on_word(word, 1'b1), short_length());
      drain();
      axi_read(REG_CORRECTED, value);
      axi_read(REG_UNCORRECTABLE, value);
    end

    // a single error at each of the 39 bit positions, in every group's copy of one word
    word = $urandom_range(BLOOM_WORDS - 1);
    find_word(word, found, rows_found, ok);
    for (int position = 0; ok && position < 39; position++) begin
      for (int i = 0; i < GROUPS; i++) begin
        sram_flip(found[i], rows_found[i], 39'h1 << position);
        model.inject(i, word, 1);
      end
      steps(2);
      send(position % LANES, rotation + 2, -1, key_on_word(word, 1'b1), short_length());
      send((position + 3) % LANES, rotation + 3, -1, key_on_word((word + 1 + $urandom_range(BLOOM_WORDS - 2)) % BLOOM_WORDS, 1'b1), short_length());
      drain();
      if (position % 8 == 7 || position == 38) begin
        axi_read(REG_CORRECTED, value);
        axi_read(REG_UNCORRECTABLE, value);
      end
    end
    set_traffic(1);
    rotations(40);
  endtask

  // Hash vectors of the reference model: key and unseeded CRCs, then seeds and their terms, in the interface's polynomial order
  logic [319:0] hash_vectors [0:255];
  logic [223:0] seed_terms [0:255];

  task automatic check_vectors();
    int vectors;
    int terms;
    for (int i = 0; i < 256; i++) begin
      hash_vectors[i] = '1;
      seed_terms[i] = '1;
    end
    $readmemh("tests/cases/hash_vectors.hex", hash_vectors);
    $readmemh("tests/cases/seed_terms.hex", seed_terms);
    vectors = 0;
    terms = 0;
    for (int i = 0; i < 256 && hash_vectors[i] != '1; i++) begin
      vectors++;
      for (int h = 0; h < 6; h++) begin
        if (crc32(h, 32'h0, hash_vectors[i][319:192]) != hash_vectors[i][191 - 32 * h -: 32]) begin
          fail("interface, Hashes", $sformatf("hash vector %0d, polynomial %h: the bench gives %h, the model %h", i, POLYNOMIAL[h],
               crc32(h, 32'h0, hash_vectors[i][319:192]), hash_vectors[i][191 - 32 * h -: 32]));
        end
      end
    end
    for (int i = 0; i < 256 && seed_terms[i] != '1; i++) begin
      terms++;
      for (int h = 0; h < 6; h++) begin
        if (crc32(h, seed_terms[i][223:192], 128'h0) != seed_terms[i][191 - 32 * h -: 32]) begin
          fail("interface, Hashes", $sformatf("seed term %0d, polynomial %h: the bench gives %h, the model %h", i, POLYNOMIAL[h],
               crc32(h, seed_terms[i][223:192], 128'h0), seed_terms[i][191 - 32 * h -: 32]));
        end
      end
    end
    if (vectors < 8 || terms < 8) begin
      fail("interface, Hashes", $sformatf("only %0d hash vectors and %0d seed terms read", vectors, terms));
    end
  endtask

  initial begin
    model = new();
    build_tables();
    check_hashes();
    check_vectors();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    row0.fill(0, 4'h0);
    row1.fill(0, 4'h0);
    note_value(0, 0, 32'hFFFF_FFFF);
    for (int h = 1; h < 7; h++) begin
      note_value(h, 0, 0);
    end
    note_status(STATUS_CLEAR_PENDING, 0, 0);
    note_status(STATUS_STARTUP_BUSY, 0, 0);
    note_status(STATUS_SWEEP_BUSY, 0, 0);
    note_status(STATUS_TAG, 0, EITHER);
    note_status(STATUS_AGE, 0, 15);
    case (test_name)
      "workload": begin
        watchdog_edges = 60000;
        run_workload();
      end
      "bloom_collide": begin
        watchdog_edges = 60000;
        run_bloom_collide();
      end
      "sketch_window": begin
        watchdog_edges = 60000;
        run_sketch_window();
      end
      "sweep": begin
        watchdog_edges = 80000;
        run_sweep();
      end
      "epoch_clear": begin
        watchdog_edges = 100000;
        run_epoch_clear();
      end
      "clear_hold": begin
        watchdog_edges = 4500000;
        run_clear_hold();
      end
      "startup": begin
        watchdog_edges = 4400000;
        run_startup();
      end
      "seeds": begin
        watchdog_edges = 60000;
        run_seeds();
      end
      "ingress": begin
        watchdog_edges = 60000;
        run_ingress();
      end
      "resets": begin
        watchdog_edges = 80000;
        run_resets();
      end
      "sync_align": begin
        watchdog_edges = 80000;
        run_sync_align();
      end
      "secded": begin
        watchdog_edges = 80000;
        run_secded();
      end
      default: begin
        fail("bench", {"no run named ", test_name});
      end
    endcase
    finish_run();
  end

endmodule
