// QDR-II+ row of 2M x 36 behind a PHY controller port: read data exactly 12 half cycles after the command
module qdr_row_model #(
  parameter logic [63:0] NOISE_SEED = 64'h9E37_79B9_7F4A_7C15
) (
  input  logic        core_clk,
  input  logic        qdr_clk,
  input  logic        enabled,
  input  logic        rd_en,
  input  logic [20:0] rd_addr,
  input  logic        wr_en,
  input  logic [20:0] wr_addr,
  input  logic [35:0] wr_data,
  output logic [35:0] rd_data
);

  localparam int WORDS = 2097152;

  logic [35:0] words [0:WORDS-1];
  logic [35:0] returning [0:15];
  logic [63:0] noise = NOISE_SEED;
  logic clock_seen = 1'b0;
  longint unsigned half_edges = 0;
  longint unsigned reads_seen = 0;
  longint unsigned writes_seen = 0;

  // Write log for the bench, kept while log_writes is set
  bit log_writes = 1'b0;
  logic [20:0] logged_address [$];
  logic [35:0] logged_data [$];
  logic [35:0] logged_old [$];
  longint unsigned logged_edge [$];

  function automatic logic [35:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 7);
    noise = noise ^ (noise << 17);
    return noise[35:0];
  endfunction

  // Contents by a rule of the address, so that the bench can tell what an untouched word holds
  function automatic logic [35:0] pattern_word(input int unsigned pattern, input logic [3:0] tag, input logic [20:0] address);
    logic [63:0] mixed;
    mixed = (64'(address) + 64'(pattern) * 64'h1000193) * 64'h9E37_79B9_7F4A_7C15;
    mixed = mixed ^ (mixed >> 29);
    if (pattern == 0) begin
      return 36'h0;
    end
    return {mixed[40] ? tag : mixed[35:32], mixed[31:0]};
  endfunction

  function automatic void fill(input int unsigned pattern, input logic [3:0] tag);
    for (int i = 0; i < WORDS; i++) begin
      words[i] = pattern_word(pattern, tag, 21'(i));
    end
  endfunction

  function automatic logic [35:0] peek(input logic [20:0] address);
    return words[address];
  endfunction

  function automatic void poke(input logic [20:0] address, input logic [35:0] word);
    words[address] = word;
  endfunction

  function automatic void clear_log();
    logged_address.delete();
    logged_data.delete();
    logged_old.delete();
    logged_edge.delete();
  endfunction

  // Commands driven from a half edge are taken at the core falling edge after it, and the answer is driven 11 half edges later
  always @(negedge core_clk) begin
    if (qdr_clk && !clock_seen) begin
      half_edges = half_edges + 1;
      if (enabled && rd_en) begin
        returning[half_edges[3:0]] = words[rd_addr];
        reads_seen = reads_seen + 1;
      end else begin
        returning[half_edges[3:0]] = next_noise();
      end
      if (enabled && wr_en) begin
        if (log_writes) begin
          logged_address.push_back(wr_addr);
          logged_data.push_back(wr_data);
          logged_old.push_back(words[wr_addr]);
          logged_edge.push_back(half_edges);
        end
        words[wr_addr] = wr_data;
        writes_seen = writes_seen + 1;
      end
      rd_data <= returning[4'(half_edges - 11)];
    end
    clock_seen <= qdr_clk;
  end

endmodule
