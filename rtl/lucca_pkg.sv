package lucca_pkg;

  // Sizing
  parameter int BLOOM_HASHES = 4;
  parameter int LANES = 8;
  parameter int KEY_BITS = 128;
  parameter int LEN_BITS = 16;
  parameter int COUNT_BITS = 32;
  parameter int TAG_BITS = 4;
  parameter int QDR_BITS = COUNT_BITS + TAG_BITS;
  parameter int BLOOM_INDEX_BITS = 17;
  parameter int BLOOM_WORD_BITS = 12;
  parameter int BLOOM_ROW_BITS = 11;
  parameter int SKETCH_INDEX_BITS = 21;
  parameter int SRAM_BITS = 39;
  parameter int HASHES = BLOOM_HASHES + 2;

  // Rotation and lane timing, in core cycles
  parameter int ROTATION = 16;
  parameter int REQUEST_LOAD_COUNT = 1;
  parameter int RESPONSE_ROTATIONS = 4;
  parameter int RESPONSE_COUNT = 4;
  parameter int REPORT_LATENCY_QUARTERS = 22;

  // CRC-32 polynomials, taken in this order
  function automatic logic [31:0] polynomial(input int hash);
    case (hash)
      0: return 32'h04C11DB7;
      1: return 32'h1EDC6F41;
      2: return 32'h741B8CD7;
      3: return 32'h814141AB;
      4: return 32'hF4ACFB13;
      default: return 32'hA833982B;
    endcase
  endfunction

  // MSB-first, unreflected, no final XOR; key bit 127 enters first
  function automatic logic [31:0] crc32(input logic [31:0] divisor, input logic [31:0] start, input logic [KEY_BITS-1:0] key);
    logic [31:0] state;
    logic feedback;
    state = start;
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = state[31] ^ key[i];
      state = {state[30:0], 1'b0};
      if (feedback) begin
        state = state ^ divisor;
      end
    end
    return state;
  endfunction

  // Seed term as a matrix: row b of the term is the parity of the seed ANDed with bits [b*32 +: 32]
  function automatic logic [32*32-1:0] seed_matrix(input logic [31:0] divisor);
    logic [32*32-1:0] matrix;
    logic [31:0] column;
    matrix = '0;
    for (int i = 0; i < 32; i++) begin
      column = crc32(divisor, 32'd1 << i, '0);
      for (int b = 0; b < 32; b++) begin
        matrix[b*32 + i] = column[b];
      end
    end
    return matrix;
  endfunction

endpackage
