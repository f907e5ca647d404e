// Every lane's request, sampled once a rotation with the seed terms applied and the epoch stamp.
// The samples hold for the rotation. An align event clears the valid bits, so no key is looked up
// from the event on and no stale request is issued again after it.
module request_sample
  import lucca_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        test_enable,
  input  logic                                        sample_enable,
  input  logic                                        align_start,
  input  logic                                        sync_phase,
  input  logic                                        odd_edge,

  // Lane requests
  input  logic [LANES-1:0]                            bl_req_valid,
  input  logic [LANES*BLOOM_HASHES*BLOOM_INDEX_BITS-1:0] bl_req_index,
  input  logic [LANES-1:0]                            sk_req_valid,
  input  logic [LANES*2*SKETCH_INDEX_BITS-1:0]        sk_req_index,
  input  logic [LANES*LEN_BITS-1:0]                   sk_req_len,

  // Seeds and stamp of the current rotation
  input  logic [HASHES*32-1:0]                        seed_term,
  input  logic [TAG_BITS-1:0]                         epoch_tag,
  input  logic                                        keys_in_sweep,
  input  logic                                        keys_refused,

  // Samples
  output logic [LANES-1:0]                            bloom_valid,
  output logic [LANES*BLOOM_HASHES*BLOOM_INDEX_BITS-1:0] bloom_index,
  output logic [LANES-1:0]                            sketch_valid,
  output logic [LANES*2*SKETCH_INDEX_BITS-1:0]        sketch_index,
  output logic [LANES*LEN_BITS-1:0]                   sketch_len,
  output logic [TAG_BITS-1:0]                         sample_tag,
  output logic                                        sample_in_sweep,
  output logic                                        sample_refused,

  // Counted keys, one pulse per key
  output logic [LANES-1:0]                            sweep_key_event,
  output logic [LANES-1:0]                            refused_key_event
);

  localparam int BLOOM_LANE_BITS = BLOOM_HASHES * BLOOM_INDEX_BITS;
  localparam int SKETCH_LANE_BITS = 2 * SKETCH_INDEX_BITS;

  logic                                         sample_clk;
  logic                                         take;
  logic [BLOOM_LANE_BITS-1:0]                   bloom_seed;
  logic [SKETCH_LANE_BITS-1:0]                  sketch_seed;
  logic [LANES*BLOOM_LANE_BITS-1:0]             bloom_seeded;
  logic [LANES*SKETCH_LANE_BITS-1:0]            sketch_seeded;
  logic [LANES-1:0]                             key_valid;

  assign take = sample_enable & ~align_start & ~sync_phase;

  // Seed terms, low 17 bits of each bloom term and low 21 of each sketch term
  always_comb begin
    for (int g = 0; g < BLOOM_HASHES; g++) begin
      bloom_seed[g*BLOOM_INDEX_BITS +: BLOOM_INDEX_BITS] = seed_term[g*32 +: BLOOM_INDEX_BITS];
    end
    for (int j = 0; j < 2; j++) begin
      sketch_seed[j*SKETCH_INDEX_BITS +: SKETCH_INDEX_BITS] = seed_term[(BLOOM_HASHES+j)*32 +: SKETCH_INDEX_BITS];
    end
  end

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      bloom_seeded[n*BLOOM_LANE_BITS +: BLOOM_LANE_BITS] = bl_req_index[n*BLOOM_LANE_BITS +: BLOOM_LANE_BITS] ^ bloom_seed;
      sketch_seeded[n*SKETCH_LANE_BITS +: SKETCH_LANE_BITS] = sk_req_index[n*SKETCH_LANE_BITS +: SKETCH_LANE_BITS] ^ sketch_seed;
    end
  end

  // Sample data
  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_enable),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    bloom_index <= bloom_seeded;
    sketch_index <= sketch_seeded;
    sketch_len <= sk_req_len;
  end

  // Stamp. It is reset with the core, so the first slot after a reset already carries the stamp
  // of after it, even where the reset spans no sample edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_tag <= '0;
      sample_in_sweep <= 1'b0;
      sample_refused <= 1'b0;
    end else if (sample_enable) begin
      sample_tag <= epoch_tag;
      sample_in_sweep <= keys_in_sweep;
      sample_refused <= keys_refused;
    end
  end

  // Valid bits. The sketch copy is read on half edges, so an align event clears it on an odd edge.
  always_ff @(posedge clk) begin
    if (rst || align_start || sync_phase) begin
      bloom_valid <= '0;
    end else if (take) begin
      bloom_valid <= bl_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ((align_start || sync_phase) && odd_edge)) begin
      sketch_valid <= '0;
    end else if (take) begin
      sketch_valid <= sk_req_valid;
    end
  end

  // Counted keys
  assign key_valid = bl_req_valid | sk_req_valid;

  always_ff @(posedge clk) begin
    if (rst || !take) begin
      sweep_key_event <= '0;
      refused_key_event <= '0;
    end else begin
      sweep_key_event <= key_valid & {LANES{keys_in_sweep & ~keys_refused}};
      refused_key_event <= key_valid & {LANES{keys_refused}};
    end
  end

endmodule
