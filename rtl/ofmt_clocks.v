// ============================================================================
// ofmt_clocks.v : clock divider and scan clock selection
// ============================================================================

module ofmt_clocks (
  input  wire clk,
  input  wire scan_clk,
  input  wire test_mode,
  input  wire div_align,
  output wire clk_core,
  output wire clk_h,
  output wire clk_q
);

  reg  div_h;
  reg  div_q;
  wire clk_h_div;
  wire clk_q_div;

  // Alignment capture
  // div_align is a port of the clk domain, so its register sits on the clk
  // tree beside the other port registers, not at the tree's root with the
  // divider flops. It is the divider's only register on that tree.
  reg align_q;

  always @(posedge clk_core) begin
    align_q <= div_align;
  end

  // Divider
  // No reset reaches these flops, so a reset of one domain never stops the
  // clocks of the others. The phase is unknown until the first div_align.
  // The edge that samples div_align = 1 is phase 0, in which h and q are
  // both 1. The capture register gives the divider that pulse one edge
  // later, so on that edge it loads the phase-1 state (h = 0, q = 1), and
  // from then on both clocks run as if they had risen on the sampling edge.
  always @(posedge clk) begin
    if (!test_mode) begin
      if (align_q) begin
        div_h <= 1'b0;
        div_q <= 1'b1;
      end else begin
        div_h <= ~div_h;
        div_q <= div_q ^ ~div_h;
      end
    end
  end

  // Generated clock sources
  ofmt_clock_buf u_clk_h_buf (
    .clk_in  (div_h),
    .clk_out (clk_h_div)
  );

  ofmt_clock_buf u_clk_q_buf (
    .clk_in  (div_q),
    .clk_out (clk_q_div)
  );

  // Scan clock selection
  ofmt_clock_mux u_clk_mux (
    .func_clk    (clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_core)
  );

  ofmt_clock_mux u_clk_h_mux (
    .func_clk    (clk_h_div),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_h)
  );

  ofmt_clock_mux u_clk_q_mux (
    .func_clk    (clk_q_div),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_q)
  );

endmodule
