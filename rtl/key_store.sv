// Ring of keys between issue and answer, one entry per rotation in flight
module key_store
  import lucca_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic [3:0]          rot,
  input  logic                scan_en,
  input  logic                flush,

  // Held key, written at issue
  input  logic                held_valid,
  input  logic [KEY_BITS-1:0] held_key,
  input  logic [1:0]          held_phase,

  // Oldest entry, taken when its answers arrive
  output logic                read_valid,
  output logic [KEY_BITS-1:0] read_key,
  output logic [1:0]          read_phase,
  output logic [2:0]          stored_count
);

  // A key issued in rotation R is taken in rotation R + 4, after the write
  // of that rotation, so five entries are live at once.
  localparam int ENTRIES = RESPONSE_ROTATIONS + 1;

  logic write;
  logic take;

  assign write = rot == 4'd0;
  assign take = rot == 4'd4;

  // Entry pointer, one-hot
  // It moves on after each write, which leaves it on the oldest entry.
  logic [ENTRIES-1:0] pointer;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pointer <= ENTRIES'(1);
    end else if (write) begin
      pointer <= {pointer[ENTRIES-2:0], pointer[ENTRIES-1]};
    end
  end

  // Entry valids
  logic [ENTRIES-1:0] entry_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst | flush) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (write & pointer[e]) begin
          entry_valid[e] <= held_valid;
        end else if (take & pointer[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  assign stored_count = 3'($countones(entry_valid));

  // Entries
  logic [KEY_BITS-1:0] masked_key [ENTRIES];
  logic [1:0]          masked_phase [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                entry_clk;
    logic [KEY_BITS-1:0] entry_key;
    logic [1:0]          entry_phase;

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (write & pointer[e] & held_valid),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_key <= held_key;
      entry_phase <= held_phase;
    end

    assign masked_key[e] = entry_key & {KEY_BITS{pointer[e]}};
    assign masked_phase[e] = entry_phase & {2{pointer[e]}};
  end

  // Read the oldest entry
  always_comb begin
    read_valid = |(entry_valid & pointer);
    read_key = '0;
    read_phase = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_key = read_key | masked_key[e];
      read_phase = read_phase | masked_phase[e];
    end
  end

endmodule
