// ============================================================================
// svt_clock_mux.sv  Scan clock mux from kit cells
// ============================================================================

module svt_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // The kit has no MUX2 cell, so the mux is an AO22 with an inverted select.
  // select_test is static in every mode, so the AO22 never switches mid-pulse.
  INVx1_ASAP7_75t_R u_invert (
    .A (select_test),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (test_clk),
    .A2 (select_test),
    .B1 (func_clk),
    .B2 (select_func),
    .Y  (clk_out)
  );

endmodule
