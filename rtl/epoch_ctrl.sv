module epoch_ctrl
  import lucca_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst,
  input  logic [3:0]                   rot,

  // Software requests, core-domain pulses from axi_regs
  input  logic                         clear_request,
  input  logic                         startup_request,
  input  logic                         rows_clean_request,
  input  logic                         threshold_request,
  input  logic [HASHES*32-1:0]         seed_staged,
  input  logic [COUNT_BITS-1:0]        threshold_staged,

  // Scrub progress from sketch_update, core-domain pulses
  input  logic                         scrub_pass_start,
  input  logic                         scrub_pass_done,
  input  logic                         startup_done,

  // Per-rotation stamp for the keys issued in the current rotation
  output logic [TAG_BITS-1:0]          epoch_tag,
  output logic                         keys_in_sweep,
  output logic                         keys_refused,
  output logic [HASHES*32-1:0]         seed_term,
  output logic [COUNT_BITS-1:0]        threshold_active,

  // Table commands, one-cycle pulses at the rotation start where they apply
  output logic                         sweep_start,
  output logic                         startup_start,

  // Status
  output logic                         clear_pending,
  output logic                         startup_busy,
  output logic                         sweep_busy,
  output logic [4:0]                   scrub_age
);

endmodule
