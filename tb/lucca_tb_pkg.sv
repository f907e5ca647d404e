// Constants, hashes, the table reference model and the SRAM model's hooks
package lucca_tb_pkg;

  localparam int GROUPS = lucca_pkg::BLOOM_HASHES;
  localparam int HASHES = GROUPS + 2;
  localparam int LANES = 8;

  // Timing and sizes from the interface
  localparam int REPORT_LATENCY = 22;
  localparam int SWEEP_ROTATIONS = 129;
  localparam int SWEEP_CYCLES = 2054;
  localparam int STARTUP_ROTATIONS = 262144;
  localparam int THRESHOLD_ROTATIONS = 4;
  localparam int BLOOM_BITS = 131072;
  localparam int BLOOM_WORDS = 4096;
  localparam logic [31:0] COUNT_MAX = 32'hFFFF_FFFF;

  // Registers
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_THRESHOLD = 12'h008;
  localparam logic [11:0] REG_SEED0 = 12'h010;
  localparam logic [11:0] REG_CORRECTED = 12'h040;
  localparam logic [11:0] REG_UNCORRECTABLE = 12'h044;
  localparam logic [11:0] REG_DROPPED = 12'h048;
  localparam logic [11:0] REG_SWEEP_KEYS = 12'h04C;
  localparam logic [11:0] REG_REFUSED = 12'h050;
  localparam logic [31:0] CTRL_CLEAR = 32'h1;
  localparam logic [31:0] CTRL_STARTUP = 32'h2;
  localparam logic [31:0] CTRL_ROWS_CLEAN = 32'h4;

  // Counter registers, in the order of their offsets
  typedef enum int {CORRECTED, UNCORRECTABLE, DROPPED, SWEEP_KEYS, REFUSED, COUNTERS} counter_e;

  localparam logic [31:0] POLYNOMIAL [6] = '{
    32'h04C11DB7,
    32'h1EDC6F41,
    32'h741B8CD7,
    32'h814141AB,
    32'hF4ACFB13,
    32'hA833982B
  };

  // Bitwise CRC, the reference for the table below: the top bit of the message goes in first
  function automatic logic [31:0] crc32_bits(input logic [31:0] polynomial, input logic [31:0] start, input logic [127:0] message, input int bits);
    logic [31:0] state;
    logic feedback;
    state = start;
    for (int i = bits - 1; i >= 0; i--) begin
      feedback = state[31] ^ message[i];
      state = {state[30:0], 1'b0};
      if (feedback) begin
        state = state ^ polynomial;
      end
    end
    return state;
  endfunction

  // Byte tables and unseeded CRCs of single key bits, one set per polynomial
  logic [31:0] crc_table [6][256];
  logic [31:0] crc_unit [6][128];

  function automatic void build_tables();
    for (int h = 0; h < 6; h++) begin
      for (int value = 0; value < 256; value++) begin
        crc_table[h][value] = crc32_bits(POLYNOMIAL[h], 32'h0, 128'(value), 8);
      end
      for (int i = 0; i < 128; i++) begin
        crc_unit[h][i] = crc32_bits(POLYNOMIAL[h], 32'h0, 128'h1 << i, 128);
      end
    end
  endfunction

  function automatic logic [31:0] crc32(input int h, input logic [31:0] start, input logic [127:0] key);
    logic [31:0] state;
    state = start;
    for (int i = 15; i >= 0; i--) begin
      state = (state << 8) ^ crc_table[h][state[31:24] ^ key[8 * i +: 8]];
    end
    return state;
  endfunction

  typedef logic [31:0] seeds_t [6];

  function automatic logic [31:0] key_hash(input int h, input seeds_t seeds, input logic [127:0] key);
    return crc32(h, seeds[h], key);
  endfunction

  // Key construction
  // A seeded CRC is the unseeded one of the key XOR a term of the seed, so the
  // bits that a key must have are solved over GF(2) from a random base key.
  function automatic bit solve_key(input logic [127:0] base, input seeds_t seeds, input logic [31:0] mask [6],
                                   input logic [31:0] want [6], output logic [127:0] key);
    logic [191:0] pivot_bits [192];
    logic [127:0] pivot_key [192];
    bit have [192];
    logic [191:0] row;
    logic [127:0] combination;
    logic [191:0] need;
    for (int b = 0; b < 192; b++) begin
      have[b] = 1'b0;
    end
    for (int i = 0; i < 128; i++) begin
      for (int h = 0; h < 6; h++) begin
        row[32 * h +: 32] = crc_unit[h][i] & mask[h];
      end
      combination = 128'h1 << i;
      for (int b = 191; b >= 0; b--) begin
        if (row[b]) begin
          if (have[b]) begin
            row = row ^ pivot_bits[b];
            combination = combination ^ pivot_key[b];
          end else begin
            pivot_bits[b] = row;
            pivot_key[b] = combination;
            have[b] = 1'b1;
            break;
          end
        end
      end
    end
    for (int h = 0; h < 6; h++) begin
      need[32 * h +: 32] = (crc32(h, seeds[h], base) ^ want[h]) & mask[h];
    end
    key = base;
    for (int b = 191; b >= 0; b--) begin
      if (need[b]) begin
        if (!have[b]) begin
          return 1'b0;
        end
        need = need ^ pivot_bits[b];
        key = key ^ pivot_key[b];
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [127:0] random_key();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // SRAM model hooks, indexed in the order in which the macros register
  localparam int SRAM_SLOTS = 16;
  int unsigned sram_instances = 0;
  int unsigned sram_reads [SRAM_SLOTS] = '{default: 0};
  int unsigned sram_writes [SRAM_SLOTS] = '{default: 0};
  int unsigned sram_last_write_row [SRAM_SLOTS] = '{default: 0};
  bit sram_flip_pending [SRAM_SLOTS] = '{default: 1'b0};
  int unsigned sram_flip_row [SRAM_SLOTS] = '{default: 0};
  logic [38:0] sram_flip_mask [SRAM_SLOTS] = '{default: 39'h0};

  function automatic int unsigned sram_register();
    sram_instances = sram_instances + 1;
    return sram_instances - 1;
  endfunction

  // Flip bits of one row at the next clock edge of one macro, or of every macro with instance -1
  function automatic void sram_flip(input int which, input int unsigned row, input logic [38:0] mask);
    for (int i = 0; i < int'(sram_instances); i++) begin
      if (which < 0 || which == i) begin
        sram_flip_pending[i] = 1'b1;
        sram_flip_row[i] = row;
        sram_flip_mask[i] = mask;
      end
    end
  endfunction

  // Reference model of the tables
  // Keys are applied one at a time in issue order. A key whose table update the
  // interface leaves free is applied as uncertain: bloom bits it may have set become
  // unknown, and counters hold the range of both outcomes.
  typedef struct {
    longint epoch;
    bit sweep;
    bit sweep_begins;
    bit refused;
    seeds_t seeds;
    logic [31:0] threshold_low;
    logic [31:0] threshold_high;
  } stamp_t;

  typedef struct {
    longint epoch;
    logic [31:0] low;
    logic [31:0] high;
  } counter_t;

  typedef struct {
    logic [31:0] estimate_low;
    logic [31:0] estimate_high;
    int new_flow;
    logic [31:0] threshold_low;
    logic [31:0] threshold_high;
    int corrected;
    int uncorrectable;
    bit in_sweep;
    bit refused;
    int unsigned bit_index [4];
    bit old_set [4];
    bit old_unknown [4];
    logic [20:0] address [2];
    counter_t old_counter [2];
    longint epoch;
  } outcome_t;

  function automatic logic [31:0] add_saturating(input logic [31:0] count, input logic [15:0] length);
    logic [32:0] sum;
    sum = {1'b0, count} + 33'(length);
    return sum[32] ? COUNT_MAX : sum[31:0];
  endfunction

  function automatic logic [31:0] min32(input logic [31:0] a, input logic [31:0] b);
    return a < b ? a : b;
  endfunction

  function automatic logic [31:0] max32(input logic [31:0] a, input logic [31:0] b);
    return a > b ? a : b;
  endfunction

  class table_model;
    bit bit_set [GROUPS][BLOOM_BITS];
    bit bit_unknown [GROUPS][BLOOM_BITS];
    int word_error [GROUPS][BLOOM_WORDS];
    counter_t rows [2][int unsigned];

    function new();
      forget_bloom();
    endfunction

    // Contents unknown, as after power-up
    function void forget_bloom();
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < BLOOM_BITS; i++) begin
          bit_set[g][i] = 1'b0;
          bit_unknown[g][i] = 1'b1;
        end
        for (int w = 0; w < BLOOM_WORDS; w++) begin
          word_error[g][w] = 0;
        end
      end
    endfunction

    function void sweep();
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < BLOOM_BITS; i++) begin
          bit_set[g][i] = 1'b0;
          bit_unknown[g][i] = 1'b0;
        end
        for (int w = 0; w < BLOOM_WORDS; w++) begin
          word_error[g][w] = 0;
        end
      end
    endfunction

    function void forget_rows();
      rows[0].delete();
      rows[1].delete();
    endfunction

    // 1 for a single-bit error, 2 for a double one, counted at the next read
    function void inject(input int group, input int word, input int kind);
      word_error[group][word] = kind;
    endfunction

    function counter_t counter(input int row, input logic [20:0] address);
      counter_t value;
      if (rows[row].exists(address)) begin
        return rows[row][address];
      end
      value.epoch = -1;
      value.low = 0;
      value.high = 0;
      return value;
    endfunction

    function void set_counter(input int row, input logic [20:0] address, input longint epoch, input logic [31:0] count);
      counter_t value;
      value.epoch = epoch;
      value.low = count;
      value.high = count;
      rows[row][address] = value;
    endfunction

    function outcome_t lookup(input logic [127:0] key, input logic [15:0] length, input stamp_t stamp, input bit certain);
      outcome_t outcome;
      logic [31:0] hash [HASHES];
      logic [31:0] count_low [2];
      logic [31:0] count_high [2];
      counter_t entry;
      bit any_clear;
      bit any_unknown;
      int word;

      for (int h = 0; h < HASHES; h++) begin
        hash[h] = key_hash(h, stamp.seeds, key);
      end
      outcome.epoch = stamp.epoch;
      outcome.threshold_low = stamp.threshold_low;
      outcome.threshold_high = stamp.threshold_high;
      outcome.corrected = 0;
      outcome.uncorrectable = 0;
      outcome.in_sweep = stamp.sweep && !stamp.refused;
      outcome.refused = stamp.refused;
      for (int g = 0; g < 4; g++) begin
        outcome.bit_index[g] = 0;
        outcome.old_set[g] = 1'b1;
        outcome.old_unknown[g] = 1'b0;
      end
      for (int j = 0; j < 2; j++) begin
        outcome.address[j] = hash[GROUPS + j][20:0];
        outcome.old_counter[j] = counter(j, outcome.address[j]);
      end

      if (stamp.refused) begin
        outcome.estimate_low = 0;
        outcome.estimate_high = 0;
        outcome.new_flow = 0;
        return outcome;
      end

      // Bloom
      any_clear = 1'b0;
      any_unknown = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        outcome.bit_index[g] = hash[g][16:0];
        word = hash[g][16:5];
        if (stamp.sweep) begin
          any_clear = 1'b1;
          continue;
        end
        if (word_error[g][word] == 1) begin
          outcome.corrected++;
        end else if (word_error[g][word] == 2) begin
          outcome.uncorrectable++;
          for (int b = 0; b < 32; b++) begin
            bit_set[g][32 * word + b] = 1'b1;
            bit_unknown[g][32 * word + b] = 1'b0;
          end
        end
        if (certain) begin
          word_error[g][word] = 0;
        end
        outcome.old_set[g] = bit_set[g][outcome.bit_index[g]];
        outcome.old_unknown[g] = bit_unknown[g][outcome.bit_index[g]];
        if (outcome.old_unknown[g]) begin
          any_unknown = 1'b1;
        end else if (!outcome.old_set[g]) begin
          any_clear = 1'b1;
        end
        if (certain) begin
          bit_set[g][outcome.bit_index[g]] = 1'b1;
          bit_unknown[g][outcome.bit_index[g]] = 1'b0;
        end else if (!(outcome.old_set[g] && !outcome.old_unknown[g])) begin
          bit_unknown[g][outcome.bit_index[g]] = 1'b1;
        end
      end
      outcome.new_flow = any_clear ? 1 : any_unknown ? 2 : 0;

      // Sketch
      for (int j = 0; j < 2; j++) begin
        entry = outcome.old_counter[j];
        if (entry.epoch == stamp.epoch) begin
          count_low[j] = entry.low;
          count_high[j] = entry.high;
        end else begin
          count_low[j] = 0;
          count_high[j] = 0;
        end
      end
      outcome.estimate_low = add_saturating(min32(count_low[0], count_low[1]), length);
      outcome.estimate_high = add_saturating(min32(count_high[0], count_high[1]), length);
      for (int j = 0; j < 2; j++) begin
        entry.epoch = stamp.epoch;
        entry.low = max32(count_low[j], outcome.estimate_low);
        entry.high = max32(count_high[j], outcome.estimate_high);
        if (!certain) begin
          entry.low = count_low[j];
        end
        rows[j][outcome.address[j]] = entry;
      end
      return outcome;
    endfunction

    // A key applied as certain turned out to be flushed, so its update becomes free
    function void widen(input outcome_t outcome);
      counter_t entry;
      if (outcome.refused) begin
        return;
      end
      if (!outcome.in_sweep) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (!outcome.old_set[g] || outcome.old_unknown[g]) begin
            bit_unknown[g][outcome.bit_index[g]] = 1'b1;
          end
        end
      end
      for (int j = 0; j < 2; j++) begin
        entry = counter(j, outcome.address[j]);
        if (entry.epoch == outcome.epoch) begin
          if (outcome.old_counter[j].epoch == outcome.epoch) begin
            entry.low = min32(entry.low, outcome.old_counter[j].low);
          end else begin
            entry.low = 0;
          end
          rows[j][outcome.address[j]] = entry;
        end
      end
    endfunction
  endclass

endpackage
