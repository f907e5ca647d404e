// Bench model of the 2048x39 macro: a write replaces the word and returns the old one, and with ce_in low the output goes unknown as in the kit's model
module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] mem [0:2047];
  int unsigned id;
  bit registered = 1'b0;

  always @(posedge clk) begin
    if (!registered) begin
      id = lucca_tb_pkg::sram_register();
      registered = 1'b1;
    end

    // Injected errors land before this edge's access
    if (lucca_tb_pkg::sram_flip_pending[id]) begin
      mem[lucca_tb_pkg::sram_flip_row[id]] = mem[lucca_tb_pkg::sram_flip_row[id]] ^ lucca_tb_pkg::sram_flip_mask[id];
      lucca_tb_pkg::sram_flip_pending[id] = 1'b0;
    end

    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] = wd_in;
        lucca_tb_pkg::sram_writes[id] = lucca_tb_pkg::sram_writes[id] + 1;
        lucca_tb_pkg::sram_last_write_row[id] = addr_in;
      end else begin
        lucca_tb_pkg::sram_reads[id] = lucca_tb_pkg::sram_reads[id] + 1;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
