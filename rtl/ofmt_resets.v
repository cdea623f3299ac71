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
  output wire ctrl_reset_h,
  output wire ctrl_reset_q,
  output wire mid_edge_c,
  output wire mid_edge_h
);

  wire sync_c_n;
  wire sync_h_n;
  wire sync_q_n;
  wire reset_c_n;
  wire reset_h_n;
  wire reset_q_n;
  wire phase_step_c;
  wire phase_step_h;
  wire remote_c;
  wire flush_q_h;
  wire flush_h_next;
  wire reset_seen_q;
  wire flush_q_next;

  reg  in_reset_h;
  reg  phase_h;
  reg  phase_seen_h;
  reg  mid_h;
  reg  reset_copy_h;
  reg  flush_q_held_h;
  reg  flush_h_reg;
  reg  phase_seen_c;
  reg  mid_c;
  reg  reset_copy_c;
  reg  remote_held_c;
  reg  flush_c_reg;
  reg  phase_q;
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
  // Phase references
  // --------------------------------------------------------------------------

  // phase_h and phase_q toggle on every edge of their own clock. The copy in
  // the faster domain differs from the toggle exactly in the cycle that ends
  // on a mid edge, which is an edge of the faster clock that falls between
  // two edges of the slower one. mid_c and mid_h step on their own and are
  // only corrected by the copies, so they keep the phase while the slower
  // domain is in reset and its toggle stands still.
  assign phase_step_c = phase_h ^ phase_seen_c;
  assign phase_step_h = phase_q ^ phase_seen_h;

  // --------------------------------------------------------------------------
  // clk_h domain
  // --------------------------------------------------------------------------

  // flush_q is taken live on mid edges only. On the other edges the copy
  // from the last mid edge is the value that flush_q held before the edge.
  // reset_copy_h, read by clk_q, changes on mid edges only.
  assign flush_q_h    = mid_h ? flush_q_reg : flush_q_held_h;
  assign flush_h_next = ~reset_h_n | reset_copy_c | flush_q_h;

  always @(posedge clk_h) begin
    in_reset_h   <= ~reset_h_n;
    phase_h      <= reset_h_n & ~phase_h;
    phase_seen_h <= phase_q;
    mid_h        <= ~phase_step_h & ~mid_h;
    flush_h_reg  <= flush_h_next;
    if (mid_h) begin
      reset_copy_h   <= ~reset_h_n;
      flush_q_held_h <= flush_q_reg;
    end
  end

  // --------------------------------------------------------------------------
  // clk domain
  // --------------------------------------------------------------------------

  // Same scheme against clk_h, with reset_copy_c read by clk_h and clk_q
  assign remote_c = mid_c ? (in_reset_h | flush_q_reg) : remote_held_c;

  always @(posedge clk_core) begin
    phase_seen_c <= phase_h;
    mid_c        <= ~phase_step_c & ~mid_c;
    flush_c_reg  <= ~reset_c_n | remote_c;
    if (mid_c) begin
      reset_copy_c  <= ~reset_c_n;
      remote_held_c <= in_reset_h | flush_q_reg;
    end
  end

  // --------------------------------------------------------------------------
  // clk_q domain
  // --------------------------------------------------------------------------

  // flush_q collects every domain's reset state, so it ends last and the
  // other flushes follow it out.
  assign reset_seen_q = ~reset_q_n | reset_copy_h | reset_copy_c;
  assign flush_q_next = reset_seen_q | flush_tail_q;

  always @(posedge clk_q) begin
    phase_q      <= reset_q_n & ~phase_q;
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
  assign ctrl_reset_q  = reset_copy_h;
  assign mid_edge_c    = mid_c;
  assign mid_edge_h    = mid_h;

endmodule
