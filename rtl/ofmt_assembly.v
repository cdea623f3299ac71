// ============================================================================
// ofmt_assembly.v : collects decoded blocks into tiles in order
// ============================================================================

module ofmt_assembly #(
  parameter ENGINES = 4
) (
  input  wire                     clk,
  input  wire                     flush,

  // engine results, retired in issue order
  input  wire [ENGINES-1:0]       engine_done,
  output wire [ENGINES-1:0]       engine_take,
  input  wire [128*ENGINES-1:0]   engine_magnitude,
  input  wire [16*ENGINES-1:0]    engine_sign,
  input  wire [4*ENGINES-1:0]     engine_nz,
  input  wire [4*ENGINES-1:0]     engine_lp,

  // high on clk edges midway through a clk_h cycle
  input  wire                     mid_edge,

  // finished tile, held until reconstruction acknowledges it
  output reg                      tile_toggle,
  input  wire                     tile_ack_toggle,
  output reg  [511:0]             tile_magnitude,
  output reg  [63:0]              tile_sign,
  output reg  [15:0]              tile_lp,
  output wire [31:0]              tile_context
);

  localparam integer LAST_INDEX = ENGINES - 1;
  localparam [2:0]   LAST       = LAST_INDEX[2:0];

  reg  [2:0]   retire;
  reg  [1:0]   lane;
  reg  [15:0]  tile_nz;
  reg          tile_complete;
  reg          ack_held;

  // --------------------------------------------------------------------------
  // Crossing to clk_h
  // --------------------------------------------------------------------------

  // The tile toggle flips only on a mid edge, after the tile registers are
  // written, so every clk_h register sees toggle and data change together
  // one full clk cycle before its edge. The acknowledge is read live on mid
  // edges only. On the other edges the copy from the last mid edge is the
  // value that the acknowledge held before the edge.
  wire         ack_now = mid_edge ? tile_ack_toggle : ack_held;

  // --------------------------------------------------------------------------
  // Retire
  // --------------------------------------------------------------------------

  // Blocks go to the engines in turn, so they come back in the same turn.
  // The tile registers stay closed while reconstruction has not yet taken
  // the previous tile.
  wire         tile_pending = tile_toggle ^ ack_now;
  wire [7:0]   done_all     = {{(8 - ENGINES){1'b0}}, engine_done};
  wire         take         = done_all[retire] & ~tile_pending & ~tile_complete;
  wire         tile_last    = take & (lane == 2'd3);
  wire         tile_ready   = tile_last | tile_complete;
  wire [2:0]   retire_next  = (retire == LAST) ? 3'd0 : retire + 3'd1;

  genvar e;
  generate
    for (e = 0; e < ENGINES; e = e + 1) begin : g_take
      localparam [2:0] INDEX = e;
      assign engine_take[e] = take & (retire == INDEX);
    end
  endgenerate

  wire [127:0] block_magnitude = engine_magnitude[128*retire +: 128];
  wire [15:0]  block_sign      = engine_sign[16*retire +: 16];
  wire [3:0]   block_nz        = engine_nz[4*retire +: 4];
  wire [3:0]   block_lp        = engine_lp[4*retire +: 4];

  // --------------------------------------------------------------------------
  // Tile registers
  // --------------------------------------------------------------------------

  // Each lane is written under a constant index. A write at a variable
  // offset becomes a shift with a negative offset in the netlist that Yosys
  // writes, and Verilator reads that part-select wrongly.
  integer part;

  always @(posedge clk) begin
    for (part = 0; part < 4; part = part + 1) begin
      if (take && (lane == part[1:0])) begin
        tile_magnitude[128*part +: 128] <= block_magnitude;
        tile_sign[16*part +: 16]        <= block_sign;
        tile_nz[4*part +: 4]            <= block_nz;
        tile_lp[4*part +: 4]            <= block_lp;
      end
    end
  end

  assign tile_context = {tile_lp[15:12], tile_nz[15:12],
                         tile_lp[11:8],  tile_nz[11:8],
                         tile_lp[7:4],   tile_nz[7:4],
                         tile_lp[3:0],   tile_nz[3:0]};

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (mid_edge) begin
      ack_held <= tile_ack_toggle;
    end
  end

  always @(posedge clk) begin
    if (flush) begin
      retire        <= 3'd0;
      lane          <= 2'd0;
      tile_complete <= 1'b0;
      tile_toggle   <= 1'b0;
    end else begin
      if (take) begin
        retire <= retire_next;
        lane   <= lane + 2'd1;
      end
      tile_complete <= tile_ready & ~mid_edge;
      if (tile_ready & mid_edge) begin
        tile_toggle <= ~tile_toggle;
      end
    end
  end

endmodule
