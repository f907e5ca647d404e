// Epoch tag, clear and start-up control, all applied at rotation starts.
// A clear or start-up request waits for the next rotation start, and longer while a sweep or a
// start-up pass runs. A clear also waits until a complete scrub pass has started and finished
// since the end of the last epoch that used the next tag, which the scrub age tracks. Every
// change is registered at the rotation start, so the top stamps each rotation's keys from one
// consistent set of outputs.
module epoch_ctrl
  import lucca_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst,
  // A hold at count 15 during an align event would look like several rotation starts in rot, so
  // only the lead count is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                   rot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                   rot_slot,

  // Software requests, core-domain pulses from axi_regs
  input  logic                         clear_request,
  input  logic                         startup_request,
  input  logic                         rows_clean_request,
  input  logic                         threshold_request,
  input  logic [HASHES*32-1:0]         seed_staged,
  input  logic [COUNT_BITS-1:0]        threshold_staged,

  // Scrub progress from sketch_update, core-domain pulses
  input  logic                         scrub_pass_start,
  input  logic                         scrub_pass_done,
  input  logic                         startup_done,

  // Per-rotation stamp for the keys issued in the current rotation
  output logic [TAG_BITS-1:0]          epoch_tag,
  output logic                         keys_in_sweep,
  output logic                         keys_refused,
  output logic [HASHES*32-1:0]         seed_term,
  output logic [COUNT_BITS-1:0]        threshold_active,

  // Table commands, one-cycle pulses at the rotation start where they apply
  output logic                         sweep_start,
  output logic                         startup_start,

  // Status
  output logic                         clear_pending,
  output logic                         startup_busy,
  output logic                         sweep_busy,
  output logic [4:0]                   scrub_age
);

  // Keys of rotations B to B + 128 are in the sweep
  localparam int SWEEP_ROTATIONS = 129;
  localparam int SWEEP_BITS = $clog2(SWEEP_ROTATIONS);
  localparam int THRESHOLD_ROTATIONS = 4;
  localparam logic [3:0] AGE_LIMIT = 4'd14;

  logic                   rotation_end;

  logic                   pass_start_seen;
  logic                   pass_done_seen;
  logic                   startup_done_seen;
  logic                   pass_started;
  logic                   pass_finished;
  logic                   startup_finished;

  logic                   clear_wanted;
  logic                   startup_wanted;
  logic                   startup_pending;
  logic                   startup_running;
  logic                   startup_complete;
  logic                   startup_ending;
  logic                   sweep_running;
  logic [SWEEP_BITS-1:0]  sweep_left;
  logic                   busy;
  logic                   startup_go;
  logic                   clear_go;

  logic [3:0]             age;
  logic [3:0]             pass_age;
  logic [3:0]             age_now;
  logic [3:0]             pass_age_now;

  logic [THRESHOLD_ROTATIONS-1:0] threshold_queued;
  logic [COUNT_BITS-1:0]  threshold_queue [THRESHOLD_ROTATIONS];
  logic [HASHES*32-1:0]   seed_term_next;

  // rot_slot is 0 in the cycle that ends at a rotation start
  assign rotation_end = rot_slot == 4'd0;

  // Progress events
  // Each is taken once, whether the top passes it for one core cycle or for a whole half cycle.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pass_start_seen <= 1'b0;
      pass_done_seen <= 1'b0;
      startup_done_seen <= 1'b0;
    end else begin
      pass_start_seen <= scrub_pass_start;
      pass_done_seen <= scrub_pass_done;
      startup_done_seen <= startup_done;
    end
  end

  assign pass_started = scrub_pass_start & ~pass_start_seen;
  assign pass_finished = scrub_pass_done & ~pass_done_seen;
  assign startup_finished = startup_done & ~startup_done_seen;

  // Scrub age
  // age counts the clears since the newest point after which every counter has been rewritten,
  // and pass_age those since the start of the pass under way. When that pass finishes its start
  // becomes such a point, so age takes the smaller of the two. A pass that ends together with
  // the start of the next is finished first.
  always_comb begin
    age_now = age;
    if (pass_finished && (pass_age < age)) begin
      age_now = pass_age;
    end
    if (rows_clean_request || startup_finished) begin
      age_now = '0;
    end
    pass_age_now = pass_started ? '0 : pass_age;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      age <= '1;
      pass_age <= '1;
    end else if (clear_go) begin
      age <= (age_now == '1) ? age_now : age_now + 1'b1;
      pass_age <= (pass_age_now == '1) ? pass_age_now : pass_age_now + 1'b1;
    end else begin
      age <= age_now;
      pass_age <= pass_age_now;
    end
  end

  assign scrub_age = {1'b0, age};

  // Requests and hold
  // A start-up pass counts as running until the rotation start after its last slot, and a
  // sweep until the rotation start after its last rotation. Start-up goes first when both wait.
  assign clear_wanted = clear_pending | clear_request;
  assign startup_wanted = startup_pending | startup_request;
  assign startup_ending = startup_running & (startup_complete | startup_finished);
  assign busy = (startup_running & ~startup_ending) | (sweep_running & (sweep_left != '0));
  assign startup_go = rotation_end & startup_wanted & ~busy;
  assign clear_go = rotation_end & clear_wanted & ~busy & ~startup_go & (age_now <= AGE_LIMIT);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      clear_pending <= 1'b0;
      startup_pending <= 1'b0;
    end else begin
      clear_pending <= clear_wanted & ~clear_go;
      startup_pending <= startup_wanted & ~startup_go;
    end
  end

  // Start-up pass
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      startup_running <= 1'b0;
      startup_complete <= 1'b0;
    end else if (startup_go) begin
      startup_running <= 1'b1;
      startup_complete <= 1'b0;
    end else if (rotation_end & startup_ending) begin
      startup_running <= 1'b0;
      startup_complete <= 1'b0;
    end else if (startup_finished) begin
      startup_complete <= 1'b1;
    end
  end

  // Sweep
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sweep_running <= 1'b0;
      sweep_left <= '0;
    end else if (startup_go | clear_go) begin
      sweep_running <= 1'b1;
      sweep_left <= SWEEP_BITS'(SWEEP_ROTATIONS - 1);
    end else if (rotation_end & sweep_running) begin
      sweep_running <= sweep_left != '0;
      sweep_left <= sweep_left - 1'b1;
    end
  end

  // Epoch tag and commands
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      epoch_tag <= '0;
      sweep_start <= 1'b0;
      startup_start <= 1'b0;
    end else begin
      if (clear_go) begin
        epoch_tag <= epoch_tag + 1'b1;
      end
      sweep_start <= startup_go | clear_go;
      startup_start <= startup_go;
    end
  end

  assign keys_in_sweep = sweep_running;
  assign keys_refused = startup_running;
  assign sweep_busy = sweep_running;
  assign startup_busy = startup_pending | startup_running;

  // Seed terms
  // The CRC of zeros from a seed is linear in the seed, so each term bit is the parity of the
  // seed under one row of a constant matrix. The term is taken from the staged seed on the edge
  // that applies it, so that it is valid when the top samples the rotation's keys.
  for (genvar hash = 0; hash < HASHES; hash++) begin : g_seed
    localparam logic [32*32-1:0] MATRIX = seed_matrix(polynomial(hash));

    always_comb begin
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        seed_term_next[hash*32+bit_index] = ^(seed_staged[hash*32 +: 32] & MATRIX[bit_index*32 +: 32]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      seed_term <= '0;
    end else if (startup_go | clear_go) begin
      seed_term <= seed_term_next;
    end
  end

  // Threshold
  // Each write enters a queue of four stages with its own value, and a rotation start moves every
  // entry one stage on, a write on a rotation start's own edge counting that start. The value goes
  // in force at the fourth rotation start, so each write is applied on time whatever follows it;
  // writes between the same two rotation starts share a stage, and the later value stays.
  // sketch_update gives every key the value in force in its own rotation.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      threshold_queued <= '0;
      threshold_active <= '1;
    end else if (rotation_end) begin
      if (threshold_queued[THRESHOLD_ROTATIONS-1]) begin
        threshold_active <= threshold_queue[THRESHOLD_ROTATIONS-1];
      end
      threshold_queued <= {threshold_queued[THRESHOLD_ROTATIONS-2:1], threshold_request | threshold_queued[0], 1'b0};
    end else if (threshold_request) begin
      threshold_queued[0] <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rotation_end) begin
      for (int stage = THRESHOLD_ROTATIONS - 1; stage > 1; stage--) begin
        threshold_queue[stage] <= threshold_queue[stage-1];
      end
      threshold_queue[1] <= threshold_request ? threshold_staged : threshold_queue[0];
    end else if (threshold_request) begin
      threshold_queue[0] <= threshold_staged;
    end
  end

endmodule
