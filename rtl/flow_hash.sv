// K + 2 CRC-32s of the held key, in two XOR stages.
// A CRC from a zero start is linear in the key, so each hash bit is the XOR of
// the key bits in one row of a constant matrix. The first stage XORs each
// 32-bit key slice against its part of the row and registers the partial
// results. The second stage XORs the slices and feeds the request registers.
module flow_hash
  import lucca_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic [KEY_BITS-1:0]    key,
  output logic [32*HASHES-1:0]   hash
);

  localparam int SLICE_BITS = 32;
  localparam int SLICES = KEY_BITS / SLICE_BITS;

  // Row b of the matrix sits at [b*KEY_BITS +: KEY_BITS], one bit per key bit
  function automatic logic [32*KEY_BITS-1:0] crc_matrix(input logic [31:0] divisor);
    logic [32*KEY_BITS-1:0] matrix;
    logic [KEY_BITS-1:0] unit_key;
    logic [31:0] column;
    matrix = '0;
    for (int i = 0; i < KEY_BITS; i++) begin
      unit_key = '0;
      unit_key[i] = 1'b1;
      column = crc32(divisor, 32'd0, unit_key);
      for (int b = 0; b < 32; b++) begin
        matrix[b*KEY_BITS + i] = column[b];
      end
    end
    return matrix;
  endfunction

  // Slice partials
  logic [SLICES-1:0] partial_next [HASHES][32];
  logic [SLICES-1:0] partial [HASHES][32];
  logic              stage_clk;

  for (genvar h = 0; h < HASHES; h++) begin : g_hash
    localparam logic [32*KEY_BITS-1:0] MATRIX = crc_matrix(polynomial(h));
    for (genvar b = 0; b < 32; b++) begin : g_bit
      for (genvar s = 0; s < SLICES; s++) begin : g_slice
        assign partial_next[h][b][s] = ^(key[s*SLICE_BITS +: SLICE_BITS] & MATRIX[b*KEY_BITS + s*SLICE_BITS +: SLICE_BITS]);
      end
      assign hash[32*h + b] = ^partial[h][b];
    end
  end

  clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    partial <= partial_next;
  end

endmodule
