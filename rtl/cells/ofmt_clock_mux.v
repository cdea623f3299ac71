// ============================================================================
// ofmt_clock_mux.v : functional or scan clock select
// ============================================================================

module ofmt_clock_mux (
  input  wire func_clk,
  input  wire test_clk,
  input  wire select_test,
  output wire clk_out
);

  wire select_func;

  // select_test is static, so an AND-OR cell serves as the mux
  INVx2_ASAP7_75t_R u_inv (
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
