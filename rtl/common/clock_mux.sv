// ----------------------------------------------------------------------------
// clock_mux.sv : functional or scan clock at a clock root
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  // ASAP7 has no 2:1 multiplexer, so an AO22 with an inverted select stands
  // in. Both cells are instantiated to keep synthesis from restructuring
  // the clock path.
  INVx2_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (scan_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
