// AXI4-Lite register slave on the half clock, with its event counters in the core domain.
// Write address and data are held apart until both are in, and the write takes effect on the
// edge where BVALID rises. A toggle carries its requests across to the core domain. While
// accept_enable is low no channel takes a beat, but a beat taken before is kept and its access
// completes afterwards.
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [31:0]                  s_axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                   s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // Word addresses
  localparam logic [9:0] CTRL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] THRESHOLD_WORD = 10'h002;
  localparam logic [9:0] SEED_WORD = 10'h004;
  localparam logic [9:0] COUNTER_WORD = 10'h010;

  // CORRECTED, UNCORRECTABLE, DROPPED, SWEEP_KEYS, REFUSED
  localparam int COUNTERS = 5;
  localparam int STEP_BITS = $clog2(LANES + 1);

  logic                   aw_ready;
  logic                   w_ready;
  logic                   ar_ready;
  logic                   b_valid;
  logic                   r_valid;
  logic                   aw_taken;
  logic                   aw_held;
  logic                   aw_held_next;
  logic [9:0]             aw_word;
  logic                   w_taken;
  logic                   w_held;
  logic                   w_held_next;
  logic [31:0]            w_data;
  logic                   write_fire;

  logic                   ar_taken;
  logic                   ar_held;
  logic                   ar_held_next;
  logic [9:0]             ar_word;
  logic                   read_fire;
  logic                   rvalid_next;
  logic [31:0]            read_value;

  logic                   request_toggle;
  logic                   request_seen;
  logic                   request_new;
  logic [3:0]             request_kind;

  logic [LANES-1:0]       events [COUNTERS];
  logic [STEP_BITS-1:0]   step [COUNTERS];
  logic [31:0]            counter [COUNTERS];
  logic [32:0]            counter_sum [COUNTERS];

  // Port gates
  // The readies and response valids fall at the edge where the AXI reset is first seen. The core
  // reset reaches the readies only through accept_enable and their registers, because half_rst is a
  // core register and a gate after the port registers would leave it one core cycle to the pin.
  assign s_axi_awready = aw_ready & ~axi_rst;
  assign s_axi_wready = w_ready & ~axi_rst;
  assign s_axi_arready = ar_ready & ~axi_rst;
  assign s_axi_bvalid = b_valid & ~axi_rst;
  assign s_axi_rvalid = r_valid & ~axi_rst;

  // Write channel
  // A write waits for both beats, for BVALID to clear and for the end of the core reset hold.
  assign aw_taken = s_axi_awvalid & s_axi_awready;
  assign w_taken = s_axi_wvalid & s_axi_wready;
  assign write_fire = aw_held & w_held & ~b_valid & accept_enable & ~core_rst;
  assign aw_held_next = aw_taken | (aw_held & ~write_fire);
  assign w_held_next = w_taken | (w_held & ~write_fire);

  always_ff @(posedge half_clk) begin
    if (axi_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      if (write_fire) begin
        b_valid <= 1'b1;
      end else if (s_axi_bready) begin
        b_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge half_clk) begin
    if (aw_taken) begin
      aw_word <= s_axi_awaddr[11:2];
    end
    if (w_taken) begin
      w_data <= s_axi_wdata;
    end
  end

  assign s_axi_bresp = 2'b00;

  // Registers
  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      threshold_staged <= '1;
      seed_staged <= '0;
      request_toggle <= 1'b0;
      request_kind <= '0;
    end else if (write_fire) begin
      request_toggle <= ~request_toggle;
      request_kind[0] <= (aw_word == CTRL_WORD) & w_data[0];
      request_kind[1] <= (aw_word == CTRL_WORD) & w_data[1];
      request_kind[2] <= (aw_word == CTRL_WORD) & w_data[2];
      request_kind[3] <= aw_word == THRESHOLD_WORD;
      if (aw_word == THRESHOLD_WORD) begin
        threshold_staged <= w_data;
      end
      for (int hash = 0; hash < HASHES; hash++) begin
        if (aw_word == SEED_WORD + 10'(hash)) begin
          seed_staged[hash*32 +: 32] <= w_data;
        end
      end
    end
  end

  // Requests into the core domain
  // The toggle flips on the edge where BVALID rises. The core copy follows one core cycle
  // later, so the two differ for exactly that cycle.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_toggle;
    end
  end

  assign request_new = request_toggle ^ request_seen;
  assign clear_request = request_new & request_kind[0];
  assign startup_request = request_new & request_kind[1];
  assign rows_clean_request = request_new & request_kind[2];
  assign threshold_request = request_new & request_kind[3];

  // Read channel
  // A read accepted before a core reset waits for the end of the hold and then returns the value
  // after the reset.
  assign ar_taken = s_axi_arvalid & s_axi_arready;
  assign read_fire = ar_held & ~r_valid & accept_enable & ~core_rst;
  assign ar_held_next = ar_taken | (ar_held & ~read_fire);
  assign rvalid_next = read_fire | (r_valid & ~s_axi_rready);

  always_ff @(posedge half_clk) begin
    if (axi_rst) begin
      ar_held <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      ar_held <= ar_held_next;
      r_valid <= rvalid_next;
    end
  end

  // Readies
  // They are registered from the next holding state and not reset, because the port gate keeps
  // them low in reset and they must be up in the first cycle after it.
  always_ff @(posedge half_clk) begin
    aw_ready <= accept_enable & (axi_rst | ~aw_held_next);
    w_ready <= accept_enable & (axi_rst | ~w_held_next);
    ar_ready <= accept_enable & (axi_rst | (~ar_held_next & ~rvalid_next));
  end

  always_ff @(posedge half_clk) begin
    if (ar_taken) begin
      ar_word <= s_axi_araddr[11:2];
    end
    if (read_fire) begin
      s_axi_rdata <= read_value;
    end
  end

  assign s_axi_rresp = 2'b00;

  // Read mux
  // Status and counters are core registers, read here as plain one-core-cycle paths.
  always_comb begin
    read_value = '0;
    if (ar_word == STATUS_WORD) begin
      read_value = {19'b0, scrub_age, epoch_tag, 1'b0, sweep_busy, startup_busy, clear_pending};
    end
    if (ar_word == THRESHOLD_WORD) begin
      read_value = threshold_staged;
    end
    for (int hash = 0; hash < HASHES; hash++) begin
      if (ar_word == SEED_WORD + 10'(hash)) begin
        read_value = seed_staged[hash*32 +: 32];
      end
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (ar_word == COUNTER_WORD + 10'(index)) begin
        read_value = counter[index];
      end
    end
  end

  // Event counters
  // The events of one cycle are summed into a register first, and the saturating add follows
  // in the next cycle.
  assign events[0] = LANES'(corrected_event);
  assign events[1] = LANES'(uncorrectable_event);
  assign events[2] = drop_event;
  assign events[3] = sweep_key_event;
  assign events[4] = refused_key_event;

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_sum[index] = {1'b0, counter[index]} + 33'(step[index]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int index = 0; index < COUNTERS; index++) begin
        step[index] <= '0;
        counter[index] <= '0;
      end
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        step[index] <= STEP_BITS'($countones(events[index]));
        counter[index] <= counter_sum[index][32] ? '1 : counter_sum[index][31:0];
      end
    end
  end

endmodule
