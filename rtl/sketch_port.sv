// Port registers at the PHY edge and one hop toward the centre, both ways
module sketch_port (
  input  logic        half_clk,
  input  logic        half_rst,

  // From sketch_update
  input  logic        rd_en,
  input  logic [20:0] rd_addr,
  input  logic        wr_en,
  input  logic [20:0] wr_addr,
  input  logic [35:0] wr_data,
  output logic [35:0] rd_data,

  // PHY controller port
  output logic        qdr_rd_en,
  output logic [20:0] qdr_rd_addr,
  output logic        qdr_wr_en,
  output logic [20:0] qdr_wr_addr,
  output logic [35:0] qdr_wr_data,
  input  logic [35:0] qdr_rd_data
);

  logic        hop_rd_en;
  logic [20:0] hop_rd_addr;
  logic        hop_wr_en;
  logic [20:0] hop_wr_addr;
  logic [35:0] hop_wr_data;
  logic [35:0] edge_rd_data;

  // The two ports carry equal enables, and often equal data bits, and synthesis merged such registers into one that
  // drove both PHYs from the middle of the die. Every register here is kept, so that each PHY has its own beside
  // its pins.

  // Command enables
  (* keep *) always_ff @(posedge half_clk) begin
    if (half_rst) begin
      hop_rd_en <= 1'b0;
      hop_wr_en <= 1'b0;
      qdr_rd_en <= 1'b0;
      qdr_wr_en <= 1'b0;
    end else begin
      hop_rd_en <= rd_en;
      hop_wr_en <= wr_en;
      qdr_rd_en <= hop_rd_en;
      qdr_wr_en <= hop_wr_en;
    end
  end

  // Command address and data
  (* keep *) always_ff @(posedge half_clk) begin
    hop_rd_addr <= rd_addr;
    hop_wr_addr <= wr_addr;
    hop_wr_data <= wr_data;
    qdr_rd_addr <= hop_rd_addr;
    qdr_wr_addr <= hop_wr_addr;
    qdr_wr_data <= hop_wr_data;
  end

  // Read data
  (* keep *) always_ff @(posedge half_clk) begin
    edge_rd_data <= qdr_rd_data;
    rd_data <= edge_rd_data;
  end

endmodule
