// The lane as written against the lane with the hash stage loading at every count but 13, on the same inputs
module mutant93_miter (
  input  logic         core_rst,
  input  logic         sync_phase,
  input  logic [3:0]   rot_slot,
  input  logic         port_rst_n,
  input  logic         key_valid,
  input  logic [127:0] key_data,
  input  logic [15:0]  key_len,
  input  logic [3:0]   bl_rsp_old,
  input  logic [31:0]  sk_rsp_estimate,
  input  logic         sk_rsp_heavy
);

  // Core clock, one level a solver step
  (* gclk *) logic step;
  logic core_clk = 1'b0;

  always @(posedge step) begin
    core_clk <= !core_clk;
  end

  // The top changes its outputs only at a rising core edge. Outside an align event, rot_slot counts up
  // by one a cycle. In an event the bench of the top lets it hold and jump, and here it is left free.
  logic [3:0] slot_before = 4'd0;
  logic       counting = 1'b0;

  always @(posedge core_clk) begin
    slot_before <= rot_slot;
    counting <= 1'b1;
  end

  always @* begin
    if (counting && !sync_phase) begin
      assume (rot_slot == slot_before + 4'd1);
    end
  end

  always @(posedge step) begin
    if (!$rose(core_clk)) begin
      assume ($stable(core_rst) && $stable(sync_phase) && $stable(rot_slot) && $stable(port_rst_n)
              && $stable(key_valid) && $stable(key_data) && $stable(key_len) && $stable(bl_rsp_old)
              && $stable(sk_rsp_estimate) && $stable(sk_rsp_heavy));
    end
  end

  // Both lanes
  logic         pclk [2];
  logic         rpt_valid [2];
  logic [127:0] rpt_data [2];
  logic [31:0]  rpt_estimate [2];
  logic         rpt_new_flow [2];
  logic         rpt_heavy [2];
  logic         bl_req_valid [2];
  logic [67:0]  bl_req_index [2];
  logic         sk_req_valid [2];
  logic [41:0]  sk_req_index [2];
  logic [15:0]  sk_req_len [2];
  logic         key_drop [2];
  logic [1:0]   scan_out [2];

  lucca_lane u_written (
    .core_clk (core_clk), .core_rst (core_rst), .sync_phase (sync_phase), .rot_slot (rot_slot),
    .pclk (pclk[0]), .qclk (pclk[0]), .port_rst_n (port_rst_n),
    .key_valid (key_valid), .key_data (key_data), .key_len (key_len),
    .rpt_valid (rpt_valid[0]), .rpt_data (rpt_data[0]), .rpt_estimate (rpt_estimate[0]),
    .rpt_new_flow (rpt_new_flow[0]), .rpt_heavy (rpt_heavy[0]),
    .bl_req_valid (bl_req_valid[0]), .bl_req_index (bl_req_index[0]), .sk_req_valid (sk_req_valid[0]),
    .sk_req_index (sk_req_index[0]), .sk_req_len (sk_req_len[0]), .key_drop (key_drop[0]),
    .bl_rsp_old (bl_rsp_old), .sk_rsp_estimate (sk_rsp_estimate), .sk_rsp_heavy (sk_rsp_heavy),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (2'b00), .scan_out (scan_out[0])
  );

  lucca_lane_mutant93 u_mutant (
    .core_clk (core_clk), .core_rst (core_rst), .sync_phase (sync_phase), .rot_slot (rot_slot),
    .pclk (pclk[1]), .qclk (pclk[1]), .port_rst_n (port_rst_n),
    .key_valid (key_valid), .key_data (key_data), .key_len (key_len),
    .rpt_valid (rpt_valid[1]), .rpt_data (rpt_data[1]), .rpt_estimate (rpt_estimate[1]),
    .rpt_new_flow (rpt_new_flow[1]), .rpt_heavy (rpt_heavy[1]),
    .bl_req_valid (bl_req_valid[1]), .bl_req_index (bl_req_index[1]), .sk_req_valid (sk_req_valid[1]),
    .sk_req_index (sk_req_index[1]), .sk_req_len (sk_req_len[1]), .key_drop (key_drop[1]),
    .bl_rsp_old (bl_rsp_old), .sk_rsp_estimate (sk_rsp_estimate), .sk_rsp_heavy (sk_rsp_heavy),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (2'b00), .scan_out (scan_out[1])
  );

  // Only the hash stage reads hash_load, and only the request indices read the hash stage, so every
  // other output of the two lanes is the same logic of the same inputs
  always @* begin
    assert (bl_req_index[0] == bl_req_index[1]);
    assert (sk_req_index[0] == sk_req_index[1]);
  end

endmodule
