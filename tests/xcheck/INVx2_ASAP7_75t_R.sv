// ==========================================================================
// INVx2_ASAP7_75t_R.sv : four-state model of the ASAP7 inverter
// ==========================================================================

module INVx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
