// Conservative update of both sketch rows, one operation per half cycle.
// Each lane's request of a rotation takes one half slot. A slot without a key scrubs the next
// address of a walk over the rows, or zeroes it while a start-up pass runs. Every operation reads
// both rows, takes the newest write to its address that is still in flight from its window,
// counts a word of another epoch as 0, and writes max(count, estimate) back with its own tag.
module sketch_update
  import lucca_pkg::*;
(
  input  logic                           half_clk,
  input  logic                           half_rst,
  // Only the lead count shows where the rotation restarts after an align event, so rot is unused,
  // and half edges need no bit 0 of rot_slot
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                     rot,
  input  logic [3:0]                     rot_slot,
  /* verilator lint_on UNUSEDSIGNAL */

  // Requests of the current rotation, sampled by the top at count 2 and seeded
  input  logic [LANES-1:0]               req_valid,
  input  logic [LANES*2*SKETCH_INDEX_BITS-1:0] req_index,
  input  logic [LANES*LEN_BITS-1:0]      req_len,
  input  logic [TAG_BITS-1:0]            req_tag,
  input  logic                           req_refused,
  input  logic [COUNT_BITS-1:0]          threshold,

  // Start-up pass and scrub progress, half-domain pulses
  input  logic                           startup_start,
  output logic                           scrub_pass_start,
  output logic                           scrub_pass_done,
  output logic                           startup_done,

  // Row ports through sketch_port
  output logic [1:0]                     row_rd_en,
  output logic [2*SKETCH_INDEX_BITS-1:0] row_rd_addr,
  output logic [1:0]                     row_wr_en,
  output logic [2*SKETCH_INDEX_BITS-1:0] row_wr_addr,
  output logic [2*QDR_BITS-1:0]          row_wr_data,
  input  logic [2*QDR_BITS-1:0]          row_rd_data,

  // Answers, held per lane
  output logic [LANES*COUNT_BITS-1:0]    rsp_estimate,
  output logic [LANES-1:0]               rsp_heavy
);

  localparam int ROWS = 2;
  localparam int ADDRESS_BITS = SKETCH_INDEX_BITS;
  localparam int INDEX_BITS = ROWS * ADDRESS_BITS;
  localparam int LAST_LANE = LANES - 1;

  // Window depth
  // A read registered at edge t is driven to the PHY at t + 2 and sampled back at t + 14. The
  // hop and read_count registers bring it to the merge at t + 16, and the write registered at
  // t + 17 reaches the PHY at t + 19. A read registered at t + 18 or later finds that write in
  // the row, so the operations registered at t + 1 to t + 17 take it from the window.
  localparam int WINDOW = 17;
  localparam int MERGE_STAGE = WINDOW - 1;
  localparam int WRITE_STAGE = WINDOW;
  localparam int DISTANCE_BITS = $clog2(WINDOW + 1);

  // The answer of lane n waits 11 - n half cycles after the heavy stage
  localparam int ANSWER_DEPTH = 12;

  // Thresholds of the rotations whose keys are still in flight
  localparam int THRESHOLD_DEPTH = 4;

  logic [2:0]                  pick_lane;
  logic                        set_first;
  logic                        rotation_edge;

  logic                        last_valid;
  logic                        last_refused;
  logic [INDEX_BITS-1:0]       last_index;
  logic [LEN_BITS-1:0]         last_len;
  logic [TAG_BITS-1:0]         last_tag;

  logic                        slot_valid;
  logic                        slot_refused;
  logic [INDEX_BITS-1:0]       slot_index;
  logic [LEN_BITS-1:0]         slot_len;
  logic [TAG_BITS-1:0]         slot_tag;

  logic                        startup_seen;
  logic                        startup_armed;
  logic                        startup_run;
  logic                        startup_begin;
  logic                        startup_op;
  logic                        key_op;
  logic                        walk_wait;
  logic                        scrub_op;
  logic                        op_valid;
  logic [ADDRESS_BITS-1:0]     walk;
  logic [ADDRESS_BITS-1:0]     walk_address;
  logic [ADDRESS_BITS-1:0]     walk_step;
  logic                        walk_last;

  logic [WRITE_STAGE:0]        stage_valid;
  logic [WRITE_STAGE:0]        stage_key;
  logic [MERGE_STAGE-1:0]      stage_startup;
  logic [INDEX_BITS-1:0]       stage_index [WRITE_STAGE+1];
  logic [TAG_BITS-1:0]         stage_tag [WRITE_STAGE+1];
  logic [LEN_BITS-1:0]         stage_len [MERGE_STAGE+1];

  logic [ROWS-1:0]             near_hit;
  logic [ROWS-1:0]             near_live;
  logic [ROWS*DISTANCE_BITS-1:0] near_distance;
  logic [ROWS-1:0]             match_hit [1:MERGE_STAGE-1];
  logic [ROWS-1:0]             match_live [1:MERGE_STAGE-1];
  logic [ROWS*DISTANCE_BITS-1:0] match_distance [1:MERGE_STAGE-1];

  logic [ROWS-1:0]             read_take;
  logic [COUNT_BITS-1:0]       read_count [ROWS];
  logic [WINDOW-1:0]           window_select [ROWS];
  logic [ROWS*COUNT_BITS-1:0]  window_count [WINDOW];

  logic [COUNT_BITS-1:0]       merged [ROWS];
  logic [COUNT_BITS:0]         sum0;
  logic [COUNT_BITS:0]         sum1;
  logic [COUNT_BITS+1:0]       margin0;
  logic [COUNT_BITS+1:0]       margin1;
  logic                        row0_lower;
  logic                        row0_above;
  logic                        row1_above;
  logic [COUNT_BITS-1:0]       bumped0;
  logic [COUNT_BITS-1:0]       bumped1;
  logic [COUNT_BITS-1:0]       write0;
  logic [COUNT_BITS-1:0]       write1;
  logic [COUNT_BITS-1:0]       estimate;
  logic [COUNT_BITS-1:0]       result_estimate;

  logic [COUNT_BITS-1:0]       threshold_history [THRESHOLD_DEPTH];
  logic                        last_lane_heavy;
  logic [COUNT_BITS-1:0]       key_threshold;

  logic [COUNT_BITS-1:0]       answer_estimate [ANSWER_DEPTH];
  logic [ANSWER_DEPTH-1:0]     answer_heavy;

  // Slot phase
  // A half edge samples rot_slot as the count rot takes there, 2k, or as 2k + 1 when the core
  // register has already moved, and both give lane k - 2. Unlike a count kept here, it also follows
  // the jump to 0 that ends an align event, so no lane of a rotation is issued twice.
  assign pick_lane = rot_slot[3:1] - 3'd2;

  assign set_first = pick_lane == 3'd0;
  assign rotation_edge = pick_lane == 3'(LAST_LANE - 1);

  // Last lane's request
  // Lane 7's slot starts at the edge where the top loads the next rotation's requests, so its
  // request is kept from the edge before.
  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      last_valid <= 1'b0;
      last_refused <= 1'b0;
      last_tag <= '0;
    end else if (rotation_edge) begin
      last_valid <= req_valid[LAST_LANE];
      last_refused <= req_refused;
      last_tag <= req_tag;
    end
  end

  always_ff @(posedge half_clk) begin
    if (rotation_edge) begin
      last_index <= req_index[LAST_LANE*INDEX_BITS +: INDEX_BITS];
      last_len <= req_len[LAST_LANE*LEN_BITS +: LEN_BITS];
    end
  end

  // Slot request
  always_comb begin
    slot_valid = last_valid;
    slot_refused = last_refused;
    slot_index = last_index;
    slot_len = last_len;
    slot_tag = last_tag;
    for (int lane = 0; lane < LAST_LANE; lane++) begin
      if (pick_lane == 3'(lane)) begin
        slot_valid = req_valid[lane];
        slot_refused = req_refused;
        slot_index = req_index[lane*INDEX_BITS +: INDEX_BITS];
        slot_len = req_len[lane*LEN_BITS +: LEN_BITS];
        slot_tag = req_tag;
      end
    end
  end

  // Operation kind
  // A start-up pass begins with lane 0 of a refused rotation, so that it covers whole rotations
  // and ends with lane 7 when the walk wraps.
  assign startup_begin = set_first & startup_armed & slot_refused & ~startup_run;
  assign startup_op = startup_run | startup_begin;
  assign key_op = slot_valid & ~slot_refused & ~startup_op;
  assign walk_address = startup_begin ? '0 : walk;

  // Address 0 is scrubbed only in the slots of lanes 0 to 5, which issue before the next rotation
  // start. A pass start then always reaches epoch_ctrl ahead of a clear that changes the tag of
  // later slots. An idle slot of lane 6 or 7 that meets address 0 stays empty.
  assign walk_wait = (walk == '0) & (pick_lane >= 3'(LANES - 2));
  assign scrub_op = ~key_op & ~startup_op & ~walk_wait;
  assign op_valid = key_op | startup_op | scrub_op;
  assign walk_step = walk + 1'b1;
  assign walk_last = &walk_address;

  // Walk and start-up pass
  // The increment comes from the register alone, because the start-up decision arrives late on
  // a one-core-cycle path from the sampled requests.
  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      walk <= '0;
      scrub_pass_start <= 1'b0;
      scrub_pass_done <= 1'b0;
      startup_seen <= 1'b0;
      startup_armed <= 1'b0;
      startup_run <= 1'b0;
      startup_done <= 1'b0;
    end else begin
      startup_seen <= startup_start;
      if (startup_start & ~startup_seen) begin
        startup_armed <= 1'b1;
      end else if (startup_begin) begin
        startup_armed <= 1'b0;
      end
      if (startup_op | scrub_op) begin
        walk <= startup_begin ? ADDRESS_BITS'(1) : walk_step;
      end
      startup_run <= startup_op & ~walk_last;
      startup_done <= startup_op & walk_last;
      scrub_pass_start <= scrub_op & (walk == '0);
      scrub_pass_done <= scrub_op & walk_last;
    end
  end

  // Issue
  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      stage_valid <= '0;
      stage_key <= '0;
      stage_startup <= '0;
    end else begin
      stage_valid <= {stage_valid[WRITE_STAGE-1:0], op_valid};
      stage_key <= {stage_key[WRITE_STAGE-1:0], key_op};
      stage_startup <= {stage_startup[MERGE_STAGE-2:0], startup_op};
    end
  end

  always_ff @(posedge half_clk) begin
    stage_index[0] <= key_op ? slot_index : {walk_address, walk_address};
    stage_tag[0] <= slot_tag;
    stage_len[0] <= key_op ? slot_len : '0;
    for (int stage = 1; stage <= WRITE_STAGE; stage++) begin
      stage_index[stage] <= stage_index[stage-1];
      stage_tag[stage] <= stage_tag[stage-1];
    end
    for (int stage = 1; stage <= MERGE_STAGE; stage++) begin
      stage_len[stage] <= stage_len[stage-1];
    end
  end

  assign row_rd_en = {ROWS{stage_valid[0]}};
  assign row_rd_addr = stage_index[0];

  // Window match
  // The issued operation is compared with the 17 operations ahead of it, and the nearest match
  // wins. Its tag check is settled here too, because every window entry carries its own
  // operation's tag.
  always_comb begin
    near_hit = '0;
    near_live = '0;
    near_distance = '0;
    for (int row = 0; row < ROWS; row++) begin
      for (int distance = WINDOW; distance >= 1; distance--) begin
        if (stage_valid[distance] && (stage_index[distance][row*ADDRESS_BITS +: ADDRESS_BITS] == stage_index[0][row*ADDRESS_BITS +: ADDRESS_BITS])) begin
          near_hit[row] = 1'b1;
          near_live[row] = stage_tag[distance] == stage_tag[0];
          near_distance[row*DISTANCE_BITS +: DISTANCE_BITS] = DISTANCE_BITS'(distance);
        end
      end
    end
  end

  always_ff @(posedge half_clk) begin
    match_hit[1] <= near_hit;
    match_live[1] <= near_live;
    match_distance[1] <= near_distance;
    for (int stage = 2; stage < MERGE_STAGE; stage++) begin
      match_hit[stage] <= match_hit[stage-1];
      match_live[stage] <= match_live[stage-1];
      match_distance[stage] <= match_distance[stage-1];
    end
  end

  // Read data and window select
  // A start-up operation takes neither, so it merges count 0 and writes 0.
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      read_take[row] = ~match_hit[MERGE_STAGE-1][row] & ~stage_startup[MERGE_STAGE-1] & (row_rd_data[row*QDR_BITS+COUNT_BITS +: TAG_BITS] == stage_tag[MERGE_STAGE-1]);
    end
  end

  always_ff @(posedge half_clk) begin
    for (int row = 0; row < ROWS; row++) begin
      read_count[row] <= read_take[row] ? row_rd_data[row*QDR_BITS +: COUNT_BITS] : '0;
      for (int entry = 0; entry < WINDOW; entry++) begin
        window_select[row][entry] <= match_hit[MERGE_STAGE-1][row] & match_live[MERGE_STAGE-1][row] & ~stage_startup[MERGE_STAGE-1] & (match_distance[MERGE_STAGE-1][row*DISTANCE_BITS +: DISTANCE_BITS] == DISTANCE_BITS'(entry + 1));
      end
    end
  end

  // Merge
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      merged[row] = read_count[row];
      for (int entry = 0; entry < WINDOW; entry++) begin
        merged[row] = merged[row] | (window_count[entry][row*COUNT_BITS +: COUNT_BITS] & {COUNT_BITS{window_select[row][entry]}});
      end
    end
  end

  // Min, add and max
  // Both sums, the row comparison and each row's margin over the other row's sum start from the
  // merged counts together, so only two levels of muxes follow the adders on the loop from one
  // operation's write to the next one's merge. Each margin is one sum of four terms with inverted
  // operands. Written as differences, Yosys took merged[0] - merged[1] from the comparator's
  // subtractor and subtracted the length after it, which put the add behind the min.
  assign row0_lower = merged[0] <= merged[1];
  assign sum0 = {1'b0, merged[0]} + {{(COUNT_BITS+1-LEN_BITS){1'b0}}, stage_len[MERGE_STAGE]};
  assign sum1 = {1'b0, merged[1]} + {{(COUNT_BITS+1-LEN_BITS){1'b0}}, stage_len[MERGE_STAGE]};
  assign margin0 = {2'b00, merged[0]} + ~{2'b00, merged[1]} + ~{{(COUNT_BITS+2-LEN_BITS){1'b0}}, stage_len[MERGE_STAGE]} + 1'b1;
  assign margin1 = {2'b00, merged[1]} + ~{2'b00, merged[0]} + ~{{(COUNT_BITS+2-LEN_BITS){1'b0}}, stage_len[MERGE_STAGE]} + 1'b1;
  assign row0_above = ~margin0[COUNT_BITS+1];
  assign row1_above = ~margin1[COUNT_BITS+1];
  assign bumped0 = sum0[COUNT_BITS] ? '1 : sum0[COUNT_BITS-1:0];
  assign bumped1 = sum1[COUNT_BITS] ? '1 : sum1[COUNT_BITS-1:0];
  assign estimate = row0_lower ? bumped0 : bumped1;
  assign write0 = row0_lower ? bumped0 : (row0_above ? merged[0] : bumped1);
  assign write1 = row0_lower ? (row1_above ? merged[1] : bumped0) : bumped1;

  // Write and window
  always_ff @(posedge half_clk) begin
    window_count[0] <= {write1, write0};
    result_estimate <= estimate;
    for (int entry = 1; entry < WINDOW; entry++) begin
      window_count[entry] <= window_count[entry-1];
    end
  end

  assign row_wr_en = {ROWS{stage_valid[WRITE_STAGE]}};
  assign row_wr_addr = stage_index[WRITE_STAGE];
  assign row_wr_data = {stage_tag[WRITE_STAGE], window_count[0][COUNT_BITS +: COUNT_BITS], stage_tag[WRITE_STAGE], window_count[0][0 +: COUNT_BITS]};

  // Threshold of each rotation
  // The value in force is kept at lane 0's edge of every rotation, clear of the rotation start
  // where epoch_ctrl changes it. A key then meets the value of its own rotation: lanes 0 to 6
  // are decided two rotations later and lane 7 in the half cycle after the third copy.
  always_ff @(posedge half_clk) begin
    if (set_first) begin
      threshold_history[0] <= threshold;
      for (int index = 1; index < THRESHOLD_DEPTH; index++) begin
        threshold_history[index] <= threshold_history[index-1];
      end
    end
    last_lane_heavy <= set_first;
  end

  assign key_threshold = last_lane_heavy ? threshold_history[3] : threshold_history[2];

  // Answers
  // A slot without a key answers 0, which is the answer of a refused key.
  always_ff @(posedge half_clk) begin
    answer_estimate[0] <= stage_key[WRITE_STAGE] ? result_estimate : '0;
    answer_heavy[0] <= stage_key[WRITE_STAGE] & (result_estimate >= key_threshold);
    for (int position = 1; position < ANSWER_DEPTH; position++) begin
      answer_estimate[position] <= answer_estimate[position-1];
      answer_heavy[position] <= answer_heavy[position-1];
    end
  end

  // The whole rotation loads at the edge where rot becomes 0
  always_ff @(posedge half_clk) begin
    if (rotation_edge) begin
      for (int lane = 0; lane < LANES; lane++) begin
        rsp_estimate[lane*COUNT_BITS +: COUNT_BITS] <= answer_estimate[ANSWER_DEPTH-1-lane];
        rsp_heavy[lane] <= answer_heavy[ANSWER_DEPTH-1-lane];
      end
    end
  end

endmodule
