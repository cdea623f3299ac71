// ============================================================================
// ofmt_engine.v : bit-plane decode engine for one block
// ============================================================================

module ofmt_engine (
  input  wire          clk,
  input  wire          scan_en,
  input  wire          flush,
  input  wire          mid_edge,

  input  wire [63:0]   slot_word,
  input  wire [3:0]    slot_pred,
  input  wire          slot_toggle,
  output reg           taken_toggle,

  output reg           done,
  input  wire          take,
  output reg  [127:0]  magnitude,
  output reg  [15:0]   sign,
  output reg  [3:0]    nz,
  output reg  [3:0]    lp
);

  // --------------------------------------------------------------------------
  // Prefix count
  // --------------------------------------------------------------------------

  // Element i of the result (bits 4i+3:4i) counts the ones in x[i-1:0].
  // Sklansky network on the inclusive counts, four adder levels.
  function [63:0] prefix_count;
    input [15:0] x;
    reg   [79:0] total;
    integer i;
    integer level;
    integer span;
    integer source;
    begin
      for (i = 0; i < 16; i = i + 1) begin
        total[5*i +: 5] = {4'd0, x[i]};
      end
      for (level = 0; level < 4; level = level + 1) begin
        span = 1 << level;
        for (i = 0; i < 16; i = i + 1) begin
          if ((i & span) != 0) begin
            source = (i & ~(2 * span - 1)) + span - 1;
            total[5*i +: 5] = total[5*i +: 5] + total[5*source +: 5];
          end
        end
      end
      prefix_count[3:0] = 4'd0;
      for (i = 1; i < 16; i = i + 1) begin
        prefix_count[4*i +: 4] = total[5*(i-1) +: 4];
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  wire         engine_clk;

  // block word, shifted right as the planes are consumed
  reg  [63:0]  word;
  reg  [3:0]   pred;
  reg          header_valid;

  // plane loop
  reg          loop_valid;
  reg          loop_first;
  reg  [6:0]   pointer;
  reg  [4:0]   pending;
  reg  [15:0]  pending_mask;
  reg  [2:0]   plane;
  reg  [3:0]   loop_nz;

  // plane update, one cycle behind the loop
  reg          update_valid;
  reg          update_first;
  reg          update_last;
  reg  [32:0]  window;
  reg          update_flag;
  reg  [4:0]   update_pending;
  reg  [4:0]   update_count;
  reg  [3:0]   update_plane;
  reg  [3:0]   update_nz;
  reg  [15:0]  insignificant;

  // --------------------------------------------------------------------------
  // Stall and clock gate
  // --------------------------------------------------------------------------

  // The first plane of a block overwrites the result registers, so the whole
  // engine holds while the previous result waits for tile assembly.
  wire request = slot_toggle ^ taken_toggle;
  wire stall   = update_valid & update_first & done & ~take;
  wire active  = header_valid | loop_valid | update_valid | request | take;

  wire clock_enable = flush | (active & ~stall);

  ofmt_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // --------------------------------------------------------------------------
  // Header
  // --------------------------------------------------------------------------

  wire [3:0]  pred_up     = (pred >= 4'd8) ? 4'd8 : pred + 4'd1;
  wire [3:0]  pred_down   = (pred == 4'd0) ? 4'd0 : pred - 4'd1;
  wire [3:0]  literal     = (word[5:2] > 4'd8) ? 4'd8 : word[5:2];
  wire [3:0]  header_nz   = !word[0] ? pred :
                            !word[1] ? (word[2] ? pred_down : pred_up) :
                            literal;
  wire [6:0]  header_end  = !word[0] ? 7'd1 :
                            !word[1] ? 7'd3 :
                            7'd6;
  wire [63:0] header_word = !word[0] ? {1'd0, word[63:1]} :
                            !word[1] ? {3'd0, word[63:3]} :
                            {6'd0, word[63:6]};
  wire        header_zero = header_nz[3];

  // --------------------------------------------------------------------------
  // Plane loop
  // --------------------------------------------------------------------------

  // The word register holds the block shifted to the current plane, so the
  // next plane starts 17 + count bits further on and no pointer-driven
  // shifter sits in the recurrence. The pointer only feeds the fit test.
  wire         flag         = word[0];
  wire [15:0]  significance = word[16:1] & pending_mask;

  wire [4:0]   count = {4'd0, significance[0]}  + {4'd0, significance[1]}
                     + {4'd0, significance[2]}  + {4'd0, significance[3]}
                     + {4'd0, significance[4]}  + {4'd0, significance[5]}
                     + {4'd0, significance[6]}  + {4'd0, significance[7]}
                     + {4'd0, significance[8]}  + {4'd0, significance[9]}
                     + {4'd0, significance[10]} + {4'd0, significance[11]}
                     + {4'd0, significance[12]} + {4'd0, significance[13]}
                     + {4'd0, significance[14]} + {4'd0, significance[15]};

  wire [46:0]  word_past    = word[63:17];
  wire [63:0]  word_set     = {17'd0, word_past >> count};
  wire [4:0]   skip_length  = 5'd17 - pending;
  wire [63:0]  word_skip    = word >> skip_length;
  wire [63:0]  word_next    = flag ? word_set : word_skip;

  wire [6:0]   pointer_next = flag ? pointer + 7'd17 + {2'd0, count} : pointer + {2'd0, skip_length};
  wire [4:0]   pending_next = flag ? pending - count : pending;
  wire [15:0]  mask_next    = flag ? pending_mask >> count : pending_mask;

  // The next plane fits when pointer + 17 + pending <= 64 after this one,
  // which reduces to a test on the current pointer that needs no count.
  wire [6:0]   pointer_sum  = pointer + {2'd0, pending};
  wire         fits_set     = pointer_sum <= 7'd30;
  wire         fits_skip    = pointer <= 7'd30;
  wire         loop_more    = (plane != 3'd0) & (flag ? fits_set : fits_skip);

  // A slot is loaded only on a clk edge midway through a clk_h cycle, so
  // the slot is read and taken_toggle flips a whole clk cycle away from the
  // clk_h edges on which the dispatcher writes and reads them.
  wire         loop_end     = loop_valid & ~loop_more;
  wire         load         = request & mid_edge & ~header_valid & (~loop_valid | loop_end) & ~stall;

  // --------------------------------------------------------------------------
  // Plane update
  // --------------------------------------------------------------------------

  wire [63:0]  rank_count       = prefix_count(insignificant);
  wire [15:0]  significance_in  = window[16:1];
  wire [63:0]  new_count        = prefix_count(significance_in);
  wire [5:0]   sign_start       = 6'd1 + {1'b0, update_pending};
  wire [5:0]   refine_start     = update_flag ? sign_start + {1'b0, update_count} : 6'd1;
  wire [48:0]  window_wide      = {16'd0, window};
  wire [15:0]  sign_field       = window_wide[sign_start +: 16];
  wire [15:0]  refine_field     = window_wide[refine_start +: 16];
  wire [7:0]   plane_bit        = update_plane[3] ? 8'd0 : (8'd1 << update_plane[2:0]);

  wire [15:0]  newly;
  wire [15:0]  sign_next;
  wire [127:0] magnitude_next;

  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_sample
      // rank among the samples not yet significant, and among the others
      localparam [3:0] INDEX = s;
      wire [3:0] rank         = rank_count[4*s +: 4];
      wire [3:0] sign_index   = new_count[4*rank +: 4];
      wire [3:0] refine_index;
      wire       refine_bit;
      wire       plane_value;
      assign refine_index = INDEX - rank;
      assign newly[s]     = update_flag & insignificant[s] & significance_in[rank];
      assign refine_bit   = ~insignificant[s] & refine_field[refine_index];
      assign plane_value  = newly[s] | refine_bit;

      assign sign_next[s] = newly[s] ? sign_field[sign_index] :
                            update_first ? 1'b0 :
                            sign[s];
      assign magnitude_next[8*s +: 8] = (update_first ? 8'd0 : magnitude[8*s +: 8])
                                      | (plane_value ? plane_bit : 8'd0);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // block and plane data
  always @(posedge engine_clk) begin
    if (load) begin
      word <= slot_word;
      pred <= slot_pred;
    end else if (header_valid) begin
      word <= header_word;
    end else if (loop_valid) begin
      word <= word_next;
    end

    if (header_valid) begin
      pointer      <= header_end;
      pending      <= 5'd16;
      pending_mask <= 16'hffff;
      plane        <= 3'd7 - header_nz[2:0];
      loop_nz      <= header_nz;
    end else if (loop_valid) begin
      pointer      <= pointer_next;
      pending      <= pending_next;
      pending_mask <= mask_next;
      plane        <= plane - 3'd1;
    end

    if (loop_valid) begin
      window         <= word[32:0];
      update_flag    <= flag;
      update_pending <= pending;
      update_count   <= count;
      update_plane   <= {1'b0, plane};
      update_first   <= loop_first;
      update_last    <= ~loop_more;
      update_nz      <= loop_nz;
    end else begin
      // A block with nz = 8 passes an empty plane, which clears the result.
      window         <= 33'd0;
      update_flag    <= 1'b0;
      update_pending <= 5'd16;
      update_count   <= 5'd0;
      update_plane   <= 4'd15;
      update_first   <= 1'b1;
      update_last    <= 1'b1;
      update_nz      <= 4'd8;
    end

    if (update_valid) begin
      magnitude <= magnitude_next;
      sign      <= sign_next;
    end

    if (update_valid & update_last) begin
      nz <= update_nz;
      lp <= update_plane;
    end
  end

  // control
  always @(posedge engine_clk) begin
    if (flush) begin
      taken_toggle  <= 1'b0;
      header_valid  <= 1'b0;
      loop_valid    <= 1'b0;
      loop_first    <= 1'b0;
      update_valid  <= 1'b0;
      insignificant <= 16'hffff;
      done          <= 1'b0;
    end else begin
      if (load) begin
        taken_toggle <= ~taken_toggle;
      end
      header_valid <= load;

      if (header_valid) begin
        loop_valid <= ~header_zero;
        loop_first <= 1'b1;
      end else if (loop_valid) begin
        loop_valid <= loop_more;
        loop_first <= 1'b0;
      end

      update_valid <= loop_valid | (header_valid & header_zero);

      // every sample is insignificant again when a block ends
      if (update_valid) begin
        insignificant <= update_last ? 16'hffff : insignificant & ~newly;
      end

      if (update_valid & update_last) begin
        done <= 1'b1;
      end else if (take) begin
        done <= 1'b0;
      end
    end
  end

endmodule
