// Key capture on the quarter clock and admission into the core domain.
// Every quarter edge samples the parser, and the core side looks at that
// sample in the cycle after the edge. The first key of a rotation is held for
// the hash and the store, and a later key of the same rotation is refused.
// Lane reset, the hold after core reset and align events decide which keys
// count, and each refused key or key flushed by an align event gives one
// key_drop pulse.
module key_ingress
  import lucca_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic                sync_phase,
  input  logic [3:0]          rot,
  input  logic                scan_en,

  // Parser side
  input  logic                qclk,
  input  logic                port_rst_n,
  input  logic                key_valid,
  input  logic [KEY_BITS-1:0] key_data,
  input  logic [LEN_BITS-1:0] key_len,

  // Keys held further down the lane
  input  logic [2:0]          stored_count,
  input  logic                egress_busy,

  // Held key
  output logic                lane_reset,
  output logic                flush,
  output logic                held_valid,
  output logic [KEY_BITS-1:0] held_key,
  output logic [LEN_BITS-1:0] held_len,
  output logic [1:0]          held_phase,
  output logic                key_drop
);

  // Lane reset
  reset_sync u_port_reset (
    .clk       (qclk),
    .rst_n_raw (port_rst_n),
    .rst       (lane_reset)
  );

  // Quarter-clock capture
  logic                capture_valid;
  logic                capture_clk;
  logic [KEY_BITS-1:0] capture_key;
  logic [LEN_BITS-1:0] capture_len;

  // The valid flop has no reset. The core side qualifies it with the
  // synchronizer state after the same edge, which puts the reset boundary
  // on the second edge that samples the pin.
  always_ff @(posedge qclk) begin
    capture_valid <= key_valid;
  end

  clock_gate u_capture_gate (
    .clk         (qclk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_key <= key_data;
    capture_len <= key_len;
  end

  // Hold after core reset
  // The lane sees core_rst fall one cycle after the top's edge F, so the
  // first accepted rotation start is at least 15 edges after that fall.
  logic [3:0] settle;
  logic       ready;
  logic       live;

  assign live = ready | (rot == 4'd0 && settle == 4'd15);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      settle <= '0;
      ready <= 1'b0;
    end else begin
      if (settle != 4'd15) begin
        settle <= settle + 4'd1;
      end
      ready <= live;
    end
  end

  // Admission
  logic transfer;
  logic new_rotation;
  logic offered;
  logic first;
  logic taken;
  logic accept;
  logic refuse;

  assign transfer = rot[1:0] == 2'd0;
  assign new_rotation = rot == 4'd0;
  assign offered = transfer & capture_valid & ~lane_reset & live;
  assign first = new_rotation | ~taken;
  assign accept = offered & first & ~sync_phase;
  assign refuse = offered & ~accept;
  assign flush = sync_phase | lane_reset;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept | (held_valid & ~new_rotation & ~flush);
    end
  end

  // A lane reset flushes the held key but not the rotation's claim on it, so a key captured
  // after a short reset in the same rotation is still the second one and is refused.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      taken <= 1'b0;
    end else begin
      taken <= accept | (taken & ~new_rotation);
    end
  end

  // Holding registers
  logic held_clk;

  clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_key <= capture_key;
    held_len <= capture_len;
    held_phase <= rot[3:2];
  end

  // Drop pulses
  logic [2:0] in_flight;
  logic [2:0] flushed;
  logic       refused;
  logic [3:0] backlog;
  logic       backlog_busy;

  assign in_flight = {2'd0, held_valid} + stored_count + {2'd0, egress_busy};
  assign backlog_busy = backlog != 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flushed <= '0;
      refused <= 1'b0;
      backlog <= '0;
      key_drop <= 1'b0;
    end else begin
      flushed <= sync_phase ? in_flight : 3'd0;
      refused <= refuse;
      backlog <= backlog + {1'b0, flushed} + {3'd0, refused} - {3'd0, backlog_busy};
      key_drop <= backlog_busy;
    end
  end

endmodule
