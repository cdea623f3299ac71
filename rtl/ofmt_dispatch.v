// ============================================================================
// ofmt_dispatch.v : input framing, context lookup and block issue
// ============================================================================

module ofmt_dispatch #(
  parameter ENGINES = 4
) (
  input  wire                    clk_h,
  input  wire                    flush,

  // beats from the input skid buffer
  input  wire                    beat_valid,
  output wire                    beat_ready,
  input  wire [147:0]            beat_data,

  // status and faults
  output reg                     in_open,
  output reg                     err_early_last,
  output reg                     err_missing_last,
  output reg                     err_user_mid,
  output reg                     err_outside,
  output wire                    busy,

  // context RAM
  output wire                    ram_enable,
  output wire                    ram_write,
  output wire [7:0]              ram_address,
  output wire [31:0]             ram_write_data,
  input  wire [31:0]             ram_read_data,

  // engine slots
  output reg  [64*ENGINES-1:0]   slot_word,
  output reg  [4*ENGINES-1:0]    slot_pred,
  output reg  [ENGINES-1:0]      slot_toggle,
  input  wire [ENGINES-1:0]      taken_toggle,

  // context words of finished tiles
  input  wire                    tile_toggle,
  input  wire [31:0]             tile_context,

  // tile information for reconstruction
  input  wire                    info_pop,
  output wire [7:0]              info_column,
  output wire [7:0]              info_width_m1,
  output wire                    info_row_end,
  output wire                    info_first_row,
  output wire                    info_last_row
);

  localparam integer DEPTH      = 8;
  localparam integer LAST_INDEX = ENGINES - 1;
  localparam [2:0]   LAST       = LAST_INDEX[2:0];

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // surface framing
  reg          quiet;
  reg  [7:0]   width_m1;
  reg  [9:0]   height_m1;
  reg          half;
  reg  [7:0]   column;
  reg  [9:0]   row;

  // context of the tile in progress
  reg          context_ready;
  reg  [31:0]  context_word;
  reg          read_wait;

  // issue order
  reg  [2:0]   next_engine;

  // tiles in flight, oldest at land_pointer
  reg  [7:0]   entry_column   [0:DEPTH-1];
  reg  [7:0]   entry_width_m1 [0:DEPTH-1];
  reg          entry_row_end  [0:DEPTH-1];
  reg          entry_first    [0:DEPTH-1];
  reg          entry_last     [0:DEPTH-1];
  reg  [3:0]   push_pointer;
  reg  [3:0]   land_pointer;
  reg  [3:0]   info_pointer;
  reg          writeback_valid;
  reg  [31:0]  writeback_word;
  reg          seen_toggle;

  // --------------------------------------------------------------------------
  // Beat framing
  // --------------------------------------------------------------------------

  wire [127:0] beat_blocks  = beat_data[127:0];
  wire         beat_last    = beat_data[128];
  wire         beat_user    = beat_data[129];
  wire [7:0]   beat_width   = beat_data[137:130];
  wire [9:0]   beat_height  = beat_data[147:138];

  wire         opening      = beat_user & ~in_open;
  wire         in_surface   = beat_user | in_open;
  wire         frame_half   = opening ? 1'b0 : half;
  wire [7:0]   frame_column = opening ? 8'd0 : column;
  wire [9:0]   frame_row    = opening ? 10'd0 : row;
  wire [7:0]   frame_width  = opening ? beat_width : width_m1;
  wire [9:0]   frame_height = opening ? beat_height : height_m1;

  wire         tile_end     = frame_column == frame_width;
  wire         row_first    = frame_row == 10'd0;
  wire         row_final    = frame_row == frame_height;
  wire         row_done     = frame_half & tile_end;
  wire         surface_done = row_done & row_final;

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  // A tile column is marked while a tile dispatched to it has not yet landed
  // its context word in the RAM. The newest such tile is the one directly
  // above, and its word comes from the forward path instead of the RAM.
  wire [3:0]   used_land = push_pointer - land_pointer;
  wire [3:0]   used_info = push_pointer - info_pointer;
  wire         table_full = used_land[3] | used_info[3];

  reg          marked;
  reg  [2:0]   above;
  integer      age;
  reg  [2:0]   slot_index;

  always @(*) begin
    marked = 1'b0;
    above  = 3'd0;
    for (age = 0; age < DEPTH; age = age + 1) begin
      slot_index = land_pointer[2:0] + age[2:0];
      if ((age < used_land) && (entry_column[slot_index] == column)) begin
        marked = 1'b1;
        above  = slot_index;
      end
    end
  end

  wire         arrival       = tile_toggle ^ seen_toggle;
  wire [2:0]   form_index    = land_pointer[2:0] + {2'd0, writeback_valid};
  wire         above_written = writeback_valid & (above == land_pointer[2:0]);
  wire         above_arrives = arrival & (above == form_index);

  // --------------------------------------------------------------------------
  // Context of the tile
  // --------------------------------------------------------------------------

  // Tile row 0 takes lp = 15 in every lane, which gives the fixed predictor.
  wire         need_context  = ~frame_half & ~row_first & ~context_ready & ~read_wait;
  wire         read_issue    = beat_valid & in_surface & need_context & ~marked & ~writeback_valid;

  wire         context_found = row_first | context_ready | read_wait |
                               (marked & (above_written | above_arrives));

  wire [31:0]  context_now   = row_first     ? 32'hf0f0f0f0 :
                               context_ready ? context_word :
                               read_wait     ? ram_read_data :
                               above_written ? writeback_word :
                               tile_context;

  wire [15:0]  lanes = frame_half ? context_now[31:16] : context_now[15:0];
  wire         context_take = beat_valid & in_surface & ~frame_half & ~context_ready & context_found;

  function [3:0] predictor;
    input [7:0] lane;
    begin
      if (lane[7:4] == 4'd15) begin
        predictor = 4'd4;
      end else if (lane[3:0] > 4'd8) begin
        predictor = 4'd8;
      end else begin
        predictor = lane[3:0];
      end
    end
  endfunction

  wire [3:0]   pred_low  = predictor(lanes[7:0]);
  wire [3:0]   pred_high = predictor(lanes[15:8]);

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  wire [7:0]   slot_free = {{(8 - ENGINES){1'b0}}, ~(slot_toggle ^ taken_toggle)};

  wire [2:0]   engine_low  = next_engine;
  wire [2:0]   engine_high = (next_engine == LAST) ? 3'd0 : next_engine + 3'd1;
  wire [2:0]   engine_next = (engine_high == LAST) ? 3'd0 : engine_high + 3'd1;

  wire         pair_free = slot_free[engine_low] & slot_free[engine_high];
  wire         issue     = beat_valid & in_surface & context_found & pair_free &
                           (frame_half | ~table_full);
  wire         drop      = beat_valid & ~in_surface;

  assign beat_ready = issue | drop;

  wire         accept = beat_valid & beat_ready;
  wire         push   = issue & ~frame_half;

  integer e;
  integer slot;

  always @(posedge clk_h) begin
    for (e = 0; e < ENGINES; e = e + 1) begin
      if (issue && (engine_low == e[2:0])) begin
        slot_word[64*e +: 64] <= beat_blocks[63:0];
        slot_pred[4*e +: 4]   <= pred_low;
      end
      if (issue && (engine_high == e[2:0])) begin
        slot_word[64*e +: 64] <= beat_blocks[127:64];
        slot_pred[4*e +: 4]   <= pred_high;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile table
  // --------------------------------------------------------------------------

  always @(posedge clk_h) begin
    if (push) begin
      entry_column[push_pointer[2:0]]   <= frame_column;
      entry_width_m1[push_pointer[2:0]] <= frame_width;
      entry_row_end[push_pointer[2:0]]  <= tile_end;
      entry_first[push_pointer[2:0]]    <= row_first;
      entry_last[push_pointer[2:0]]     <= row_final;
    end

    if (arrival) begin
      writeback_word <= tile_context;
    end

    if (context_take) begin
      context_word <= context_now;
    end
  end

  assign info_column    = entry_column[info_pointer[2:0]];
  assign info_width_m1  = entry_width_m1[info_pointer[2:0]];
  assign info_row_end   = entry_row_end[info_pointer[2:0]];
  assign info_first_row = entry_first[info_pointer[2:0]];
  assign info_last_row  = entry_last[info_pointer[2:0]];

  // --------------------------------------------------------------------------
  // Context RAM port
  // --------------------------------------------------------------------------

  // A write-back takes the port in the cycle after its word arrives, and a
  // context read waits for it. Both touch different columns, because a
  // column with a write-back pending is still marked and is never read.
  assign ram_enable     = writeback_valid | read_issue;
  assign ram_write      = writeback_valid;
  assign ram_address    = writeback_valid ? entry_column[land_pointer[2:0]] : column;
  assign ram_write_data = writeback_word;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always @(posedge clk_h) begin
    if (flush) begin
      in_open          <= 1'b0;
      quiet            <= 1'b1;
      half             <= 1'b0;
      column           <= 8'd0;
      row              <= 10'd0;
      width_m1         <= 8'd0;
      height_m1        <= 10'd0;
      context_ready    <= 1'b0;
      read_wait        <= 1'b0;
      next_engine      <= 3'd0;
      slot_toggle      <= {ENGINES{1'b0}};
      push_pointer     <= 4'd0;
      land_pointer     <= 4'd0;
      info_pointer     <= 4'd0;
      writeback_valid  <= 1'b0;
      seen_toggle      <= 1'b0;
      err_early_last   <= 1'b0;
      err_missing_last <= 1'b0;
      err_user_mid     <= 1'b0;
      err_outside      <= 1'b0;
    end else begin
      // faults, one pulse per accepted beat
      err_early_last   <= accept & in_surface & beat_last & ~row_done;
      err_missing_last <= accept & in_surface & ~beat_last & row_done;
      err_user_mid     <= accept & in_open & beat_user;
      err_outside      <= accept & ~in_surface & ~quiet;

      // framing
      if (issue) begin
        if (opening) begin
          in_open   <= 1'b1;
          quiet     <= 1'b0;
          width_m1  <= beat_width;
          height_m1 <= beat_height;
        end
        if (!frame_half) begin
          half   <= 1'b1;
          column <= frame_column;
          row    <= frame_row;
        end else begin
          half <= 1'b0;
          if (tile_end) begin
            column <= 8'd0;
            row    <= frame_row + 10'd1;
          end else begin
            column <= frame_column + 8'd1;
          end
          if (surface_done) begin
            in_open <= 1'b0;
          end
        end
      end

      // context of the tile in progress
      read_wait <= read_issue;
      if (issue & frame_half) begin
        context_ready <= 1'b0;
      end else if (context_take) begin
        context_ready <= 1'b1;
      end

      // slots
      for (slot = 0; slot < ENGINES; slot = slot + 1) begin
        if (issue && ((engine_low == slot[2:0]) || (engine_high == slot[2:0]))) begin
          slot_toggle[slot] <= ~slot_toggle[slot];
        end
      end
      if (issue) begin
        next_engine <= engine_next;
      end

      // tile table
      if (push) begin
        push_pointer <= push_pointer + 4'd1;
      end
      if (info_pop) begin
        info_pointer <= info_pointer + 4'd1;
      end
      if (arrival) begin
        seen_toggle <= tile_toggle;
      end
      land_pointer    <= land_pointer + {3'd0, writeback_valid};
      writeback_valid <= arrival;
    end
  end

  assign busy = beat_valid | (used_land != 4'd0) | (used_info != 4'd0);

endmodule
