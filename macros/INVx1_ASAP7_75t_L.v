// Simulation model of the INVx1_ASAP7_75t_L inverter

module INVx1_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
