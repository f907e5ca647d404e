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

endmodule
