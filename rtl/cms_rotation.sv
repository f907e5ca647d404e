// Rotation count of the top and the lanes, phased by the chip's sync pulse.
// The count and the window run in rot_lead, two cycles ahead of rot, and rot_slot and rot follow it.
// The lanes and the divider next-state registers take rot_lead and sync_phase_lead, so that every
// path into a lane and into a divider starts and ends at a register and the registered copies keep
// the timing that rot_slot and sync_phase have here. A pulse that disagrees with the running count
// holds it at its next value of 3 mod 4, where every divided clock is low, so no phase is short.
module cms_rotation (
  input  logic       clk,
  input  logic       rst,
  input  logic       half_rst,
  input  logic       sync,
  output logic [3:0] rot,
  output logic [3:0] rot_slot,
  output logic [3:0] rot_lead,
  output logic       sync_phase,
  output logic       sync_phase_lead,
  output logic       align_start,
  output logic       sample_enable,
  output logic       answer_enable,
  output logic       accept_enable
);

  // The window runs from edge S to S + 19 for a pulse sampled at edge S
  localparam logic [4:0] WINDOW_CYCLES = 5'd19;

  logic       window_start;
  logic       align_now;
  logic [4:0] window_remaining;
  logic       holding;
  logic       stopping;
  logic [3:0] rot_lead_next;
  logic       load_zero;
  logic       load_applied;
  logic       window_opened;
  logic       rst_seen;
  logic       reset_entry;
  (* keep *) logic [3:0] rot_lead_count;
  logic [3:0] settle_count;
  logic       accept_armed;

  // The sync pin feeds this decision directly, since the count must react one cycle ahead of rot_slot.
  // A pulse sampled during an align event (S + 1 to S + 19) is ignored, in core reset as out of it.
  always_comb begin
    window_start = 1'b0;
    align_now = 1'b0;
    if (sync) begin
      if (holding && window_remaining != 5'd0) begin
        window_start = 1'b0;
      end else begin
        window_start = 1'b1;
        if (rot_lead == 4'd14) begin
          align_now = 1'b0;
        end else begin
          align_now = 1'b1;
        end
      end
    end
  end

  // Window clear where the internal core reset takes effect
  // The window has no reset of its own, so at power-up it can look like an event in progress. It is
  // cleared once, in the first cycle of core reset, and not for the rest of the reset, which would cut
  // short an event that a pulse in the same reset starts.
  always_ff @(posedge clk) begin
    rst_seen <= rst;
  end

  assign reset_entry = rst & ~rst_seen;

  // Hold at 3 mod 4 up to edge S + 16, then rot_lead becomes 0 at S + 17 and rot at S + 19
  assign stopping = align_now | (holding & (window_remaining > 5'd3));

  // Lead count
  always_comb begin
    if (stopping && rot_lead[1:0] == 2'd3) begin
      rot_lead_next = rot_lead;
    end else begin
      rot_lead_next = rot_lead + 4'd1;
    end
  end

  // The load of 0 at the end of a window must make every bit known in a four-state netlist simulation, whatever
  // the count held before. Synthesis folded the load into the count logic, where the upper bits came out as a
  // function of themselves and stayed unknown, so the count logic ends on a kept net and the load follows it.
  assign load_zero = (window_remaining == 5'd3) & ~align_now;
  assign rot_lead_count = rot_lead_next;

  // Out of core reset, a window without a hold that no pulse has opened since the reset ended is power-up state,
  // and its load would make a jump outside any align event, so it is skipped. In reset the load always goes ahead,
  // for the four-state simulation, and sync_phase_lead is raised with it.
  assign load_applied = load_zero & (holding | window_opened | rst);

  // Never reset, like the dividers that follow it
  always_ff @(posedge clk) begin
    if (load_applied) begin
      rot_lead <= 4'd0;
    end else begin
      rot_lead <= rot_lead_count;
    end
    rot_slot <= rot_lead;
    rot <= rot_slot;
  end

  // Window and align event. holding has a meaning only while the window runs.
  always_ff @(posedge clk) begin
    if (window_start) begin
      window_remaining <= WINDOW_CYCLES;
      holding <= align_now;
    end else if (reset_entry) begin
      window_remaining <= 5'd0;
      holding <= 1'b0;
    end else if (window_remaining != 5'd0) begin
      window_remaining <= window_remaining - 5'd1;
    end
    sync_phase_lead <= align_now | (holding & (window_remaining > 5'd2)) | (rst & load_zero);
  end

  // Pulse since core reset ended
  always_ff @(posedge clk) begin
    if (rst) begin
      window_opened <= 1'b0;
    end else if (window_start) begin
      window_opened <= 1'b1;
    end
  end

  // Copies for the top, at the timing of rot_slot
  always_ff @(posedge clk) begin
    sync_phase <= sync_phase_lead;
    align_start <= align_now;
  end

  // Rotation strobes, high in the cycle before rot becomes 2 and 3
  always_ff @(posedge clk) begin
    sample_enable <= (rot_lead == 4'd2);
    answer_enable <= (rot_lead == 4'd3);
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
