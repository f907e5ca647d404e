// Top's rotation unit and clocking, wired to the lane pins as in lucca_cms
module mutant92_cone (
  input  logic core_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic core_rst_n,
  input  logic axi_aresetn,
  input  logic sync,
  input  logic strengthen
);

  // Clocking and resets
  logic       root_clk;
  logic       half_clk;
  logic       core_rst;
  logic       core_rst_now;
  logic       half_rst;
  logic       axi_rst;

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

  cms_clocking u_clocking (
    .core_clk     (core_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rot_next_odd (rot_slot[0]),
    .rot_lead_odd (rot_lead[0]),
    .core_rst_n   (core_rst_n),
    .axi_aresetn  (axi_aresetn),
    .root_clk     (root_clk),
    .half_clk     (half_clk),
    .core_rst     (core_rst),
    .core_rst_now (core_rst_now),
    .half_rst     (half_rst),
    .axi_rst      (axi_rst)
  );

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

  // Every lane takes these at its rot_slot, sync_phase and core_rst pins, on root_clk
  logic [3:0] lane_rot_slot;
  logic       lane_sync_phase;
  logic       lane_core_rst;

  assign lane_rot_slot = rot_lead;
  assign lane_sync_phase = sync_phase_lead;
  assign lane_core_rst = core_rst;

  // Functional mode
  always_comb begin
    assume (!test_mode && !scan_en);
  end

  // Lane edges seen so far, up to 3
  logic [1:0] lane_edges = 2'd0;

  always_ff @(posedge root_clk) begin
    if (lane_edges != 2'd3) begin
      lane_edges <= lane_edges + 2'd1;
    end
  end

  // The lane proof starts at top cycle 1, the first cycle of the core reset from a start of zeros
  always_comb begin
    if (lane_edges == 2'd1) begin
      assert (lane_core_rst);
    end
  end

  // Outside an align event the count at the lane pins advances by one each core cycle
  logic [3:0] slot_before;

  always_ff @(posedge root_clk) begin
    slot_before <= lane_rot_slot;
  end

  always_comb begin
    if (lane_edges != 2'd0 && !lane_sync_phase) begin
      assert (lane_rot_slot == slot_before + 4'd1);
    end
  end

  // Strengthening for induction. A window that a pulse in agreement with the count opens runs without a hold,
  // so its load of 0 at 3 remaining must land where the count reaches 0 anyway.
  logic [4:0] window_remaining;
  logic       holding;

  assign window_remaining = u_rotation.window_remaining;
  assign holding = u_rotation.holding;

  always_comb begin
    if (strengthen) begin
      assert (window_remaining <= 5'd19);
      if (!holding && window_remaining >= 5'd3) begin
        assert (4'(rot_lead + window_remaining[3:0]) == 4'd2);
      end
    end
  end

endmodule
