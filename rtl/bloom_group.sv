// One bloom bank group: 4,096 words of 32 bits with SEC-DED in two 2048x39 macros, one hash of every lane.
// Each lane's lookup reads its word on an even cycle of the group's count and writes it back with its
// bit set exactly five cycles later, on an odd cycle. The merge takes the newer word of the two older
// lookups still in flight (the one about to be written, then the one last written), and an epoch
// clear sweeps zeros through both macros in 2,048 cycles while the keys in the sweep touch nothing.
module bloom_group
  import lucca_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [3:0]                        rot_slot,

  // Sampled requests of this group's hash
  input  logic [LANES-1:0]                  request_valid,
  input  logic [LANES*BLOOM_INDEX_BITS-1:0] request_index,
  input  logic                              in_sweep,
  input  logic                              refused,

  input  logic                              sweep_start,

  // Old bit of each lane's request four rotations back, valid at the edge where rot becomes 3
  output logic [LANES-1:0]                  old_bits,
  output logic                              corrected_event,
  output logic                              uncorrectable_event
);

  localparam int DATA_BITS = 32;
  localparam int CHECK_BITS = SRAM_BITS - DATA_BITS;

  // Own count, three behind rot, so lane n reads in cycle 2n
  logic [3:0]                    slot;

  // Issue
  logic [LANES-1:0]              lane_pick;
  logic [LANES-1:0]              read_request;
  logic [LANES-1:0]              refused_request;
  logic [BLOOM_INDEX_BITS-1:0]   pick_index;
  logic                          pick_read;
  logic                          pick_refused;
  logic [1:0]                    issue_read;
  logic                          issue_refused;
  logic [BLOOM_INDEX_BITS-1:0]   issue_index;

  // Macros
  logic [1:0]                    macro_enable;
  logic [1:0]                    macro_write;
  logic [BLOOM_ROW_BITS-1:0]     macro_address;
  logic [SRAM_BITS-1:0]          macro_write_data;
  logic [SRAM_BITS-1:0]          macro_read_data [2];

  // E0 to E4
  logic                          read_valid;
  logic                          read_refused;
  logic                          read_macro;
  logic [BLOOM_WORD_BITS-1:0]    read_word;
  logic [4:0]                    read_bit;

  logic                          data_valid;
  logic                          data_refused;
  logic [BLOOM_WORD_BITS-1:0]    data_word;
  logic [4:0]                    data_bit;
  logic [SRAM_BITS-1:0]          data_codeword;

  logic [DATA_BITS-1:0]          decoded;
  logic                          decoded_corrected;
  logic                          decoded_uncorrectable;
  logic                          match_encoded;
  logic                          match_history;

  logic                          fixed_valid;
  logic                          fixed_refused;
  logic [BLOOM_WORD_BITS-1:0]    fixed_word;
  logic [DATA_BITS-1:0]          fixed_data;
  logic [DATA_BITS-1:0]          fixed_mask;
  logic                          fixed_corrected;
  logic                          fixed_uncorrectable;
  logic                          fixed_take_encoded;
  logic                          fixed_take_history;
  logic                          fixed_take_read;

  logic [DATA_BITS-1:0]          source;
  logic                          old_bit;

  logic                          merged_write;
  logic [BLOOM_WORD_BITS-1:0]    merged_word;
  logic [DATA_BITS-1:0]          merged_data;
  logic [CHECK_BITS-1:0]         merged_check;

  logic [1:0]                    encoded_write;
  logic                          encoded_any;
  logic [BLOOM_WORD_BITS-1:0]    encoded_word;
  logic [DATA_BITS-1:0]          encoded_data;
  logic [CHECK_BITS-1:0]         encoded_check;

  // Write history
  logic                          history_valid;
  logic [BLOOM_WORD_BITS-1:0]    history_word;
  logic [DATA_BITS-1:0]          history_data;

  // Sweep
  logic                          sweep_pending;
  logic                          sweep_active;
  logic [BLOOM_ROW_BITS-1:0]     sweep_row;

  // Answers
  logic [LANES-1:0]              old_capture;
  logic [LANES-1:0]              old_rotation1;
  logic [LANES-1:0]              old_rotation2;

  always_ff @(posedge clk) begin
    slot <= rot_slot - 4'd3;
  end

  // Slot mux, loaded in cycle 2n - 1 for lane n
  assign read_request = request_valid & {LANES{~in_sweep & ~refused}};
  assign refused_request = request_valid & {LANES{refused}};

  always_comb begin
    pick_index = '0;
    pick_read = 1'b0;
    pick_refused = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      lane_pick[n] = (slot == 4'((2 * n + 15) % 16));
      pick_index = pick_index | (request_index[n*BLOOM_INDEX_BITS +: BLOOM_INDEX_BITS] & {BLOOM_INDEX_BITS{lane_pick[n]}});
      pick_read = pick_read | (read_request[n] & lane_pick[n]);
      pick_refused = pick_refused | (refused_request[n] & lane_pick[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_read <= 2'b00;
      issue_refused <= 1'b0;
    end else begin
      issue_read[0] <= pick_read & ~pick_index[16];
      issue_read[1] <= pick_read & pick_index[16];
      issue_refused <= pick_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (slot[0]) begin
      issue_index <= pick_index;
    end
  end

  // Reads on even cycles, write-backs on odd ones, the sweep alone while it runs
  assign encoded_any = encoded_write[0] | encoded_write[1];
  assign macro_enable = issue_read | encoded_write | {2{sweep_active}};
  assign macro_write = encoded_write | {2{sweep_active}};

  always_comb begin
    if (sweep_active) begin
      macro_address = sweep_row;
    end else if (encoded_any) begin
      macro_address = encoded_word[BLOOM_ROW_BITS-1:0];
    end else begin
      macro_address = issue_index[15:5];
    end
  end

  assign macro_write_data = {encoded_check, encoded_data} & {SRAM_BITS{~sweep_active}};

  sram_2048x39 u_sram0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[0])
  );

  sram_2048x39 u_sram1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data[1])
  );

  // E0, macro samples the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_refused <= 1'b0;
    end else begin
      read_valid <= |issue_read;
      read_refused <= issue_refused;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= issue_index[16];
    read_word <= issue_index[16:5];
    read_bit <= issue_index[4:0];
  end

  // E1, read data beside the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_refused <= 1'b0;
    end else begin
      data_valid <= read_valid;
      data_refused <= read_refused;
    end
  end

  always_ff @(posedge clk) begin
    data_codeword <= read_macro ? macro_read_data[1] : macro_read_data[0];
    data_word <= read_word;
    data_bit <= read_bit;
  end

  // E2, correction and forward selects. The lookup two ahead is in the merged stage now and
  // will be in the encoded stage at this lookup's merge. The history holds the lookup four
  // ahead until then.
  secded_decode u_decode (
    .codeword      (data_codeword),
    .data          (decoded),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  assign match_encoded = merged_write & (merged_word == data_word);
  assign match_history = history_valid & (history_word == data_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      fixed_valid <= 1'b0;
      fixed_refused <= 1'b0;
    end else begin
      fixed_valid <= data_valid;
      fixed_refused <= data_refused;
    end
  end

  always_ff @(posedge clk) begin
    fixed_word <= data_word;
    fixed_data <= decoded;
    fixed_mask <= DATA_BITS'(1) << data_bit;
    fixed_corrected <= decoded_corrected;
    fixed_uncorrectable <= decoded_uncorrectable;
    fixed_take_encoded <= match_encoded;
    fixed_take_history <= match_history & ~match_encoded;
    fixed_take_read <= ~match_encoded & ~match_history;
  end

  // E3, merge, newer forward first. An uncorrectable word merges as all ones.
  always_comb begin
    source = (encoded_data & {DATA_BITS{fixed_take_encoded}})
           | (history_data & {DATA_BITS{fixed_take_history}})
           | (fixed_data & {DATA_BITS{fixed_take_read}})
           | {DATA_BITS{fixed_take_read & fixed_uncorrectable}};
    old_bit = fixed_valid ? |(source & fixed_mask) : fixed_refused;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merged_write <= 1'b0;
      corrected_event <= 1'b0;
      uncorrectable_event <= 1'b0;
    end else begin
      merged_write <= fixed_valid;
      corrected_event <= fixed_valid & fixed_take_read & fixed_corrected;
      uncorrectable_event <= fixed_valid & fixed_take_read & fixed_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    merged_word <= fixed_word;
    merged_data <= source | fixed_mask;
  end

  // E4, check bits
  secded_encode u_encode (
    .data  (merged_data),
    .check (merged_check)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      encoded_write <= 2'b00;
    end else begin
      encoded_write[0] <= merged_write & ~merged_word[BLOOM_WORD_BITS-1];
      encoded_write[1] <= merged_write & merged_word[BLOOM_WORD_BITS-1];
    end
  end

  always_ff @(posedge clk) begin
    encoded_word <= merged_word;
    encoded_data <= merged_data;
    encoded_check <= merged_check;
  end

  // E5, macro samples the write and the history takes the same word.
  // The sweep empties the history, so no word from before it can be forwarded after it.
  always_ff @(posedge clk) begin
    if (rst || sweep_active) begin
      history_valid <= 1'b0;
    end else if (encoded_any) begin
      history_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (encoded_any) begin
      history_word <= encoded_word;
      history_data <= encoded_data;
    end
  end

  // Sweep. Lane 7's last older write is on the macro in cycle 3, so zeros start in cycle 4,
  // and the last row leaves 12 idle cycles before the first read after the swept rotations.
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_pending <= 1'b0;
      sweep_active <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweep_pending <= 1'b1;
      end else if (sweep_pending && !sweep_active && slot == 4'd3) begin
        sweep_pending <= 1'b0;
        sweep_active <= 1'b1;
      end
      if (sweep_active && sweep_row == '1) begin
        sweep_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!sweep_active) begin
      sweep_row <= '0;
    end else begin
      sweep_row <= sweep_row + 1'b1;
    end
  end

  // Answers. Lane n merges in cycle 2n + 3, and the whole rotation moves on in cycle 2,
  // between lane 7's merge and lane 0's next one. Three more rotations reach the lane's
  // answer register at the edge where rot becomes 3.
  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (slot == 4'((2 * n + 3) % 16)) begin
        old_capture[n] <= old_bit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 4'd2) begin
      old_rotation1 <= old_capture;
      old_rotation2 <= old_rotation1;
      old_bits <= old_rotation2;
    end
  end

endmodule
