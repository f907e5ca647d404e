// Issue stage as written against mutant 93, with the lane's own clocking, ingress and hash stage in front
module mutant93_cone
  import lucca_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                sync_phase,
  input  logic [3:0]          rot_slot,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic                port_rst_n,
  input  logic                key_valid,
  input  logic [KEY_BITS-1:0] key_data,
  input  logic [LEN_BITS-1:0] key_len,
  input  logic [2:0]          stored_count,
  input  logic                egress_busy,
  input  logic [2:0]          chosen_hash,
  input  logic [4:0]          chosen_bit,
  input  logic                strengthen
);

  // First core edge
  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // Functional mode
  always_comb begin
    assume (!test_mode && !scan_en);
  end

  // The lane's core side starts from a core reset
  always_comb begin
    if (!started) begin
      assume (core_rst);
    end
  end

  // Outside an align event the top's count advances by one each core cycle. In an event it may hold
  // or jump, and here it is left free.
  logic [3:0] slot_before;

  always_ff @(posedge core_clk) begin
    slot_before <= rot_slot;
  end

  always_comb begin
    if (started && !sync_phase) begin
      assume (rot_slot == slot_before + 4'd1);
    end
  end

  // Shared front of the lane
  logic                pclk;
  logic [3:0]          rot;
  logic                align_phase;
  logic                lane_reset;
  logic                flush;
  logic                held_valid;
  logic [KEY_BITS-1:0] held_key;
  logic [LEN_BITS-1:0] held_len;
  logic [1:0]          held_phase;
  logic                key_drop;

  lane_clocking u_clocking (
    .core_clk    (core_clk),
    .rot_slot    (rot_slot),
    .sync_phase  (sync_phase),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pclk        (pclk),
    .rot         (rot),
    .align_phase (align_phase)
  );

  // The top wires pclk straight back to qclk
  key_ingress u_ingress (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .sync_phase   (align_phase),
    .rot          (rot),
    .scan_en      (scan_en),
    .qclk         (pclk),
    .port_rst_n   (port_rst_n),
    .key_valid    (key_valid),
    .key_data     (key_data),
    .key_len      (key_len),
    .stored_count (stored_count),
    .egress_busy  (egress_busy),
    .lane_reset   (lane_reset),
    .flush        (flush),
    .held_valid   (held_valid),
    .held_key     (held_key),
    .held_len     (held_len),
    .held_phase   (held_phase),
    .key_drop     (key_drop)
  );

  // Hash and issue stages, as written and as mutated
  logic                                     hash_load [2];
  logic [32*HASHES-1:0]                     hash [2];
  logic                                     bl_req_valid [2];
  logic [BLOOM_INDEX_BITS*BLOOM_HASHES-1:0] bl_req_index [2];
  logic                                     sk_req_valid [2];
  logic [2*SKETCH_INDEX_BITS-1:0]           sk_req_index [2];
  logic [LEN_BITS-1:0]                      sk_req_len [2];

  flow_hash u_hash_written (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (hash_load[0]),
    .key      (held_key),
    .hash     (hash[0])
  );

  lane_issue u_issue_written (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .rot          (rot),
    .scan_en      (scan_en),
    .flush        (flush),
    .held_valid   (held_valid),
    .held_len     (held_len),
    .hash_load    (hash_load[0]),
    .hash         (hash[0]),
    .bl_req_valid (bl_req_valid[0]),
    .bl_req_index (bl_req_index[0]),
    .sk_req_valid (sk_req_valid[0]),
    .sk_req_index (sk_req_index[0]),
    .sk_req_len   (sk_req_len[0])
  );

  flow_hash u_hash_mutant (
    .core_clk (core_clk),
    .scan_en  (scan_en),
    .load     (hash_load[1]),
    .key      (held_key),
    .hash     (hash[1])
  );

  lane_issue_mutant93 u_issue_mutant (
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .rot          (rot),
    .scan_en      (scan_en),
    .flush        (flush),
    .held_valid   (held_valid),
    .held_len     (held_len),
    .hash_load    (hash_load[1]),
    .hash         (hash[1]),
    .bl_req_valid (bl_req_valid[1]),
    .bl_req_index (bl_req_index[1]),
    .sk_req_valid (sk_req_valid[1]),
    .sk_req_index (sk_req_index[1]),
    .sk_req_len   (sk_req_len[1])
  );

  // Same power-up contents in both issue stages, and the same hash in front of them
  always_comb begin
    if (!started) begin
      assume (hash[0] == hash[1] && bl_req_valid[0] == bl_req_valid[1]
              && bl_req_index[0] == bl_req_index[1] && sk_req_valid[0] == sk_req_valid[1]
              && sk_req_index[0] == sk_req_index[1] && sk_req_len[0] == sk_req_len[1]);
    end
  end

  // Index bit under test
  always_comb begin
    if (chosen_hash < BLOOM_HASHES) begin
      assume (chosen_bit < BLOOM_INDEX_BITS);
    end else begin
      assume (chosen_hash < HASHES && chosen_bit < SKETCH_INDEX_BITS);
    end
  end

  // Strengthening for induction. The held key changes only at an accept, on a count of 0 mod 4, and the
  // jump of an align event flushes it first, so the key seen at count 13 is still held at the issue. The
  // stage as written loads it at 13 and the mutant at 14 and 15, so both hold its partials at the issue.
  logic hash_written_fresh;
  logic hash_mutant_fresh;

  assign hash_written_fresh = u_hash_written.partial[chosen_hash][chosen_bit]
                              == u_hash_written.partial_next[chosen_hash][chosen_bit];
  assign hash_mutant_fresh = u_hash_mutant.partial[chosen_hash][chosen_bit]
                             == u_hash_written.partial_next[chosen_hash][chosen_bit];

  always_comb begin
    if (strengthen && started && held_valid && (rot == 4'd14 || rot == 4'd15 || rot == 4'd0)) begin
      assert (hash_written_fresh);
    end
    if (strengthen && started && held_valid && (rot == 4'd15 || rot == 4'd0)) begin
      assert (hash_mutant_fresh);
    end
  end

  // In the lane, hash_load drives only the hash stage, the hash stage drives only the issue stage, and the
  // issue stage's other outputs are the lane's request ports, so the rest of the lane is the same in both
  always_comb begin
    assert (bl_req_valid[0] == bl_req_valid[1]);
    assert (sk_req_valid[0] == sk_req_valid[1]);
    assert (sk_req_len[0] == sk_req_len[1]);
    if (chosen_hash < BLOOM_HASHES) begin
      assert (bl_req_index[0][BLOOM_INDEX_BITS*chosen_hash + chosen_bit]
              == bl_req_index[1][BLOOM_INDEX_BITS*chosen_hash + chosen_bit]);
    end else begin
      assert (sk_req_index[0][SKETCH_INDEX_BITS*(chosen_hash - BLOOM_HASHES) + chosen_bit]
              == sk_req_index[1][SKETCH_INDEX_BITS*(chosen_hash - BLOOM_HASHES) + chosen_bit]);
    end
  end

endmodule
