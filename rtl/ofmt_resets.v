// ============================================================================
// ofmt_resets.v : reset synchronizers, port holds and domain flushes
// ============================================================================

module ofmt_resets (
  input  wire clk_core,
  input  wire clk_h,
  input  wire clk_q,
  input  wire rst_n,
  input  wire rst_h_n,
  input  wire rst_q_n,
  input  wire test_mode,
  output wire flush_c,
  output wire flush_h,
  output wire flush_q,
  output wire stream_hold_h,
  output wire stream_hold_q,
  output wire ctrl_hold_h,
  output wire ctrl_reset_h
);

  wire sync_c_n;
  wire sync_h_n;
  wire sync_q_n;
  wire reset_c_n;
  wire reset_h_n;
  wire reset_q_n;
  wire half_edge_c;
  wire flush_h_next;
  wire reset_seen_q;
  wire flush_q_next;

  reg  in_reset_h;
  reg  phase_h;
  reg  flush_h_reg;
  reg  phase_seen_c;
  reg  reset_copy_c;
  reg  flush_c_reg;
  reg  flush_tail_q;
  reg  flush_q_reg;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  ofmt_sync u_sync_c (
    .clk      (clk_core),
    .async_in (rst_n),
    .sync_out (sync_c_n)
  );

  ofmt_sync u_sync_h (
    .clk      (clk_h),
    .async_in (rst_h_n),
    .sync_out (sync_h_n)
  );

  ofmt_sync u_sync_q (
    .clk      (clk_q),
    .async_in (rst_q_n),
    .sync_out (sync_q_n)
  );

  // Scan bypass
  assign reset_c_n = test_mode ? rst_n   : sync_c_n;
  assign reset_h_n = test_mode ? rst_h_n : sync_h_n;
  assign reset_q_n = test_mode ? rst_q_n : sync_q_n;

  // --------------------------------------------------------------------------
  // clk_h domain
  // --------------------------------------------------------------------------

  assign flush_h_next = ~reset_h_n | reset_copy_c | flush_q_reg;

  // phase_h toggles on every clk_h edge and gives the clk domain its phase
  // reference. It stops while clk_h is in reset, and the clk copy below then
  // holds, which is harmless because every domain flushes meanwhile.
  always @(posedge clk_h) begin
    in_reset_h  <= ~reset_h_n;
    phase_h     <= reset_h_n & ~phase_h;
    flush_h_reg <= flush_h_next;
  end

  // --------------------------------------------------------------------------
  // clk domain
  // --------------------------------------------------------------------------

  // The copy read by clk_h and clk_q changes only on the clk edge midway
  // through a clk_h cycle. On the common edge a zero-delay simulation would
  // otherwise show the divided domains the new value, and silicon the old.
  assign half_edge_c = phase_h ^ phase_seen_c;

  always @(posedge clk_core) begin
    phase_seen_c <= phase_h;
    if (half_edge_c) begin
      reset_copy_c <= ~reset_c_n;
    end
    flush_c_reg <= ~reset_c_n | in_reset_h | flush_q_reg;
  end

  // --------------------------------------------------------------------------
  // clk_q domain
  // --------------------------------------------------------------------------

  // flush_q collects every domain's reset state, so it ends last and the
  // other flushes follow it out.
  assign reset_seen_q = ~reset_q_n | in_reset_h | reset_copy_c;
  assign flush_q_next = reset_seen_q | flush_tail_q;

  always @(posedge clk_q) begin
    flush_tail_q <= reset_seen_q;
    flush_q_reg  <= flush_q_next;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  // The holds take the flush inputs as well as the flush, so a port stops one
  // edge before the logic behind it is cleared, whichever domain was reset.
  assign flush_c       = flush_c_reg;
  assign flush_h       = flush_h_reg;
  assign flush_q       = flush_q_reg;
  assign stream_hold_h = flush_h_next | flush_h_reg;
  assign stream_hold_q = flush_q_next | flush_q_reg;
  assign ctrl_hold_h   = ~reset_h_n;
  assign ctrl_reset_h  = in_reset_h & ~reset_h_n;

endmodule
