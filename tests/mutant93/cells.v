// Behaviour of the kit cells behind the lane's clock gate, divider and clock mux wrappers
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  reg open_level;

  always @* begin
    if (!CLK) begin
      open_level = ENA | SE;
    end
  end

  assign GCLK = CLK & open_level;
endmodule

module DFFHQNx2_ASAP7_75t_R (output wire QN, input wire CLK, input wire D);
  reg state;

  always @(posedge CLK) begin
    state <= D;
  end

  assign QN = ~state;
endmodule

module INVx1_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
