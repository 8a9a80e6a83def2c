// ==========================================================================
// hub_clock_mux.sv : static clock select wrapper
// ==========================================================================

module hub_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // No glitch-free switch is needed, because the select is static in each mode
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select_test),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_functional),
    .A2 (select_functional),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
