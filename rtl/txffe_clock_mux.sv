// Static two-input clock select built from named library cells.
module txffe_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk
);

  logic select_n;

  // Cells are instantiated by name so that synthesis keeps the clock path as drawn.
  // The select is static in each mode, so no glitch filter is needed.
  INVx1_ASAP7_75t_L u_select_n (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk)
  );

endmodule
