// Top's rotation unit driving the lane clocking as written and mutant 109 side by side
module mutant109_cone #(
  parameter bit STRENGTHEN = 1
) (
  input  logic root_clk,
  input  logic core_rst,
  input  logic half_rst,
  input  logic sync,
  input  logic test_mode,
  input  logic scan_en
);

  // Rotation
  logic [3:0] rot;
  logic [3:0] rot_slot;
  logic [3:0] rot_lead;
  logic       sync_phase;
  logic       sync_phase_lead;
  logic       align_start;
  logic       sample_enable;
  logic       answer_enable;
  logic       accept_enable;

  cms_rotation u_rotation (
    .clk             (root_clk),
    .rst             (core_rst),
    .half_rst        (half_rst),
    .sync            (sync),
    .rot             (rot),
    .rot_slot        (rot_slot),
    .rot_lead        (rot_lead),
    .sync_phase      (sync_phase),
    .sync_phase_lead (sync_phase_lead),
    .align_start     (align_start),
    .sample_enable   (sample_enable),
    .answer_enable   (answer_enable),
    .accept_enable   (accept_enable)
  );

  // Lane clocking, as in every lane
  logic       design_pclk;
  logic [3:0] design_rot;
  logic       design_align_phase;

  lane_clocking u_design (
    .core_clk    (root_clk),
    .rot_slot    (rot_lead),
    .sync_phase  (sync_phase_lead),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pclk        (design_pclk),
    .rot         (design_rot),
    .align_phase (design_align_phase)
  );

  logic       mutant_pclk;
  logic [3:0] mutant_rot;
  logic       mutant_align_phase;

  lane_clocking_mutant109 u_mutant (
    .core_clk    (root_clk),
    .rot_slot    (rot_lead),
    .sync_phase  (sync_phase_lead),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pclk        (mutant_pclk),
    .rot         (mutant_rot),
    .align_phase (mutant_align_phase)
  );

  // Outputs
  always_comb begin
    assert (mutant_pclk == design_pclk);
    assert (mutant_rot == design_rot);
    assert (mutant_align_phase == design_align_phase);
  end

  // Strengthening for induction. The mutant also arms at 1 mod 4, but while rot_lead[1] is high the
  // next level stays low, and by 0 mod 4 the design has armed as well. That holds only while every
  // jump of the count goes from 3 mod 4 to 0, which the window terms below keep.
  logic [4:0] window_remaining;
  logic       holding;

  assign window_remaining = u_rotation.window_remaining;
  assign holding = u_rotation.holding;

  always_comb begin
    if (STRENGTHEN) begin
      assert (u_mutant.divider_level == u_design.divider_level);
      assert (u_mutant.divider_next_level == u_design.divider_next_level);
      assert (u_mutant.divider_armed || !u_design.divider_armed);
      if (u_mutant.divider_armed && !u_design.divider_armed) begin
        assert (rot_lead[1]);
      end

      // Window terms. A start of ones has 31 remaining and holds at 15, so it is let in.
      assert (window_remaining <= 5'd19 || holding && rot_lead[1:0] == 2'd3);
      if (!holding && window_remaining >= 5'd3 && window_remaining <= 5'd19) begin
        assert (4'(rot_lead + window_remaining[3:0]) == 4'd2);
      end
      if (holding && window_remaining >= 5'd3 && (window_remaining <= 5'd17 || window_remaining >= 5'd20)) begin
        assert (rot_lead[1:0] == 2'd3);
      end
    end
  end

endmodule
