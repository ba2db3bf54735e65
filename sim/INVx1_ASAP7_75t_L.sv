// Simulation model of the kit's inverter, for the project's own simulator runs.
module INVx1_ASAP7_75t_L (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
