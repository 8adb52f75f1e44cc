// Simulation model of the kit's two-input OR gate, for lint and the project's own runs.
module OR2x2_ASAP7_75t_L (
  input  A,
  input  B,
  output Y
);

  assign Y = A | B;

endmodule
