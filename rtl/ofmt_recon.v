// ============================================================================
// ofmt_recon.v : midpoint fill and tile write to the row buffer
// ============================================================================

module ofmt_recon (
  input  wire          clk_h,
  input  wire          flush,

  // finished tile from assembly
  input  wire          tile_toggle,
  output reg           ack_toggle,
  input  wire [511:0]  tile_magnitude,
  input  wire [63:0]   tile_sign,
  input  wire [15:0]   tile_lp,

  // tile information from the dispatcher
  output wire          info_pop,
  input  wire [7:0]    info_column,
  input  wire [7:0]    info_width_m1,
  input  wire          info_row_end,
  input  wire          info_first_row,
  input  wire          info_last_row,

  // tile write to the row buffer
  output reg           tile_valid,
  input  wire          tile_ready,
  output reg  [511:0]  tile_data,
  output reg  [7:0]    tile_col,
  output reg           tile_row_end,
  output reg  [7:0]    tile_width_m1,
  output reg           tile_first_row,
  output reg           tile_last_row,

  output wire          busy
);

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  reg          hold_valid;
  reg  [511:0] hold_magnitude;
  reg  [63:0]  hold_sign;
  reg  [15:0]  hold_lp;
  reg  [7:0]   hold_column;
  reg  [7:0]   hold_width_m1;
  reg          hold_row_end;
  reg          hold_first_row;
  reg          hold_last_row;

  // The assembly registers are stable while the toggles differ, so the
  // capture is a plain register-to-register crossing from clk.
  wire         move    = hold_valid & (~tile_valid | tile_ready);
  wire         capture = (tile_toggle ^ ack_toggle) & (~hold_valid | move);

  assign info_pop = capture;

  always @(posedge clk_h) begin
    if (capture) begin
      hold_magnitude <= tile_magnitude;
      hold_sign      <= tile_sign;
      hold_lp        <= tile_lp;
      hold_column    <= info_column;
      hold_width_m1  <= info_width_m1;
      hold_row_end   <= info_row_end;
      hold_first_row <= info_first_row;
      hold_last_row  <= info_last_row;
    end
  end

  // --------------------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------------------

  // The magnitude has no bits below lp, so adding the midpoint 2^(lp-1) is
  // an OR. A sample with no magnitude bit set is insignificant and gives 128.
  function [7:0] sample;
    input [7:0] magnitude;
    input       negative;
    input [3:0] lp;
    reg   [7:0] midpoint;
    reg   [7:0] rounded;
    begin
      midpoint = ((lp != 4'd0) && (lp < 4'd8)) ? (8'd1 << (lp - 4'd1)) : 8'd0;
      rounded  = magnitude | midpoint;
      if (magnitude == 8'd0) begin
        sample = 8'd128;
      end else if (!negative) begin
        sample = rounded[7] ? 8'd255 : {1'b1, rounded[6:0]};
      end else begin
        sample = (rounded > 8'd128) ? 8'd0 : 8'd128 - rounded;
      end
    end
  endfunction

  wire [511:0] samples;

  genvar j;
  genvar i;
  generate
    for (j = 0; j < 4; j = j + 1) begin : g_block
      for (i = 0; i < 16; i = i + 1) begin : g_sample
        // block j sample i lands on line i/4, column 4j + i%4 of the tile
        assign samples[128*(i/4) + 8*(4*j + i%4) +: 8] =
          sample(hold_magnitude[128*j + 8*i +: 8], hold_sign[16*j + i], hold_lp[4*j +: 4]);
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Tile write
  // --------------------------------------------------------------------------

  always @(posedge clk_h) begin
    if (move) begin
      tile_data      <= samples;
      tile_col       <= hold_column;
      tile_width_m1  <= hold_width_m1;
      tile_row_end   <= hold_row_end;
      tile_first_row <= hold_first_row;
      tile_last_row  <= hold_last_row;
    end
  end

  always @(posedge clk_h) begin
    if (flush) begin
      ack_toggle <= 1'b0;
      hold_valid <= 1'b0;
      tile_valid <= 1'b0;
    end else begin
      if (capture) begin
        ack_toggle <= ~ack_toggle;
      end
      if (capture) begin
        hold_valid <= 1'b1;
      end else if (move) begin
        hold_valid <= 1'b0;
      end
      if (move) begin
        tile_valid <= 1'b1;
      end else if (tile_ready) begin
        tile_valid <= 1'b0;
      end
    end
  end

  assign busy = hold_valid | tile_valid | (tile_toggle ^ ack_toggle);

endmodule
