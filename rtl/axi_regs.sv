module axi_regs
  import lucca_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         half_clk,
  input  logic                         core_rst,
  input  logic                         half_rst,
  input  logic                         axi_rst,
  input  logic                         accept_enable,

  // AXI4-Lite slave, half clock
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [11:0]                  s_axi_awaddr,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  input  logic [11:0]                  s_axi_araddr,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,

  // Requests, core-domain pulses on the edge where BVALID rises
  output logic                         clear_request,
  output logic                         startup_request,
  output logic                         rows_clean_request,
  output logic                         threshold_request,
  output logic [HASHES*32-1:0]         seed_staged,
  output logic [COUNT_BITS-1:0]        threshold_staged,

  // Status
  input  logic                         clear_pending,
  input  logic                         startup_busy,
  input  logic                         sweep_busy,
  input  logic [TAG_BITS-1:0]          epoch_tag,
  input  logic [4:0]                   scrub_age,

  // Event pulses, core domain
  input  logic [BLOOM_HASHES-1:0]      corrected_event,
  input  logic [BLOOM_HASHES-1:0]      uncorrectable_event,
  input  logic [LANES-1:0]             drop_event,
  input  logic [LANES-1:0]             sweep_key_event,
  input  logic [LANES-1:0]             refused_key_event
);

endmodule
