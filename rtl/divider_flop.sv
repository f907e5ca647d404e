// Clock divider flop, or the register of a divider's next level, as a kit cell, so that synthesis can neither merge
// nor retime it and it keeps its divider name
module divider_flop (
  input  logic clk,
  input  logic next_level,
  output logic level
);

  logic next_level_n;

  // The cell has only an inverted output, so it samples the inverted next level
  assign next_level_n = ~next_level;

  (* keep *)
  DFFHQNx2_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (next_level_n),
    .QN  (level)
  );

endmodule
