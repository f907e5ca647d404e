// Scan flops have no asynchronous reset, so the raw reset is synchronized and applied synchronously
module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_raw;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
