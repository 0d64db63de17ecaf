// ----------------------------------------------------------------------------
// INVx1_ASAP7_75t_R.sv - inverter cell model for simulation
// ----------------------------------------------------------------------------

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
