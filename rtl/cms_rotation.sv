// Rotation count of the top and the lanes, phased by the chip's sync pulse.
// rot_slot leads and rot follows one cycle later, so the lanes and the dividers see every change one cycle ahead.
// Every pulse opens a window timed from the pulse, and rot becomes 0 at its end, which changes nothing
// for a pulse that agrees with the running count. A pulse that disagrees also holds the count at its next
// value of 3 mod 4, where every divided clock is low, so no clock phase is ever shorter than nominal.
module cms_rotation (
  input  logic       clk,
  input  logic       rst,
  input  logic       half_rst,
  input  logic       sync,
  output logic [3:0] rot,
  output logic [3:0] rot_slot,
  output logic       sync_phase,
  output logic       align_start,
  output logic       sample_enable,
  output logic       answer_enable,
  output logic       accept_enable
);

  // The window runs from edge S + 1 to S + 20 for a pulse sampled at edge S
  localparam logic [4:0] WINDOW_CYCLES = 5'd19;

  logic       sync_sampled;
  logic       window_start;
  logic [4:0] window_remaining;
  logic       holding;
  logic       stopping;
  logic [3:0] rot_slot_next;
  logic [3:0] settle_count;
  logic       accept_armed;

  // Sync input register
  always_ff @(posedge clk) begin
    sync_sampled <= sync;
  end

  // Pulses sampled during an align event (S + 1 to S + 19) are ignored, and core reset changes
  // nothing here. Unknown state in a four-state simulation takes the else branches and opens a
  // misaligned window, which makes the count known at its end.
  always_comb begin
    window_start = 1'b0;
    align_start = 1'b0;
    if (sync_sampled) begin
      if (holding && window_remaining != 5'd0) begin
        window_start = 1'b0;
      end else begin
        window_start = 1'b1;
        if (rot_slot == 4'd14) begin
          align_start = 1'b0;
        end else begin
          align_start = 1'b1;
        end
      end
    end
  end

  // Hold at 3 mod 4 up to edge S + 17, then rot_slot becomes 0 at S + 18 and rot at S + 19
  assign stopping = align_start | (holding & (window_remaining > 5'd3));

  // Lead count
  always_comb begin
    if (stopping) begin
      if (rot_slot[1:0] == 2'd3) begin
        rot_slot_next = rot_slot;
      end else begin
        rot_slot_next = rot_slot + 4'd1;
      end
    end else if (window_remaining == 5'd3) begin
      rot_slot_next = 4'd0;
    end else begin
      rot_slot_next = rot_slot + 4'd1;
    end
  end

  // Never reset, like the dividers that follow it
  always_ff @(posedge clk) begin
    rot_slot <= rot_slot_next;
    rot <= rot_slot;
  end

  // Window and align event, not reset, so a pulse acts the same during core reset.
  // holding has a meaning only while the window runs.
  always_ff @(posedge clk) begin
    if (window_start) begin
      window_remaining <= WINDOW_CYCLES;
      holding <= align_start;
    end else if (window_remaining != 5'd0) begin
      window_remaining <= window_remaining - 5'd1;
    end
    sync_phase <= align_start | (holding & (window_remaining > 5'd2));
  end

  // Rotation strobes, high in the cycle before rot becomes 2 and 3
  always_ff @(posedge clk) begin
    sample_enable <= (rot_slot_next == 4'd2);
    answer_enable <= (rot_slot_next == 4'd3);
  end

  // Ports accept from the first rotation start at least 16 edges after the internal reset ends.
  // Half-clock registers read the enable, so it changes only on odd edges: it rises one edge
  // after that start and falls with the half copy of the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 4'd0;
      accept_armed <= 1'b0;
    end else begin
      if (settle_count != 4'd15) begin
        settle_count <= settle_count + 4'd1;
      end
      if (rot_slot == 4'd1 && settle_count == 4'd15) begin
        accept_armed <= 1'b1;
      end
    end
  end

  assign accept_enable = accept_armed & ~half_rst;

endmodule
