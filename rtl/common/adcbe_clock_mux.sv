// ============================================================================
// adcbe_clock_mux.sv    Shift-mode clock select
// ============================================================================

module adcbe_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  // Kit cells keep the mux a plain AND-OR with a named output pin (u_mux/Y).
  // Left to synthesis it became a hazard-free form whose consensus term
  // passes clk1 even when select is held low.
  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (select),
    .A2 (clk1),
    .B1 (select_n),
    .B2 (clk0),
    .Y  (clk)
  );

endmodule
