// ============================================================================
// ofmt_clock_buf.v : clock buffer that carries a generated clock
// ============================================================================

module ofmt_clock_buf (
  input  wire clk_in,
  output wire clk_out
);

  BUFx4_ASAP7_75t_R u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
