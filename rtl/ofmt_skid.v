// ============================================================================
// ofmt_skid.v : two-entry skid buffer with registered handshake
// ============================================================================

module ofmt_skid #(
  parameter WIDTH       = 130,
  parameter HOLD_OUTPUT = 1
) (
  input  wire             clk,
  input  wire             flush,
  input  wire             hold,
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg              main_full;
  reg              spare_full;
  reg              in_ready_reg;
  reg              out_valid_reg;
  reg  [WIDTH-1:0] main_data;
  reg  [WIDTH-1:0] spare_data;

  wire             in_fire;
  wire             out_fire;
  wire             main_next;
  wire             spare_next;
  wire             hold_output;

  assign in_fire  = in_valid & in_ready_reg;
  assign out_fire = out_valid_reg & out_ready;

  // Occupancy
  // A beat goes to the main entry when it is empty or being emptied, else to
  // the spare entry. in_ready is set only while the spare entry stays free.
  assign main_next   = spare_full | in_fire | (main_full & ~out_fire);
  assign spare_next  = (spare_full & ~out_fire) | (in_fire & main_full & ~out_fire);
  assign hold_output = (HOLD_OUTPUT != 0) & hold;

  always @(posedge clk) begin
    if (flush) begin
      main_full     <= 1'b0;
      spare_full    <= 1'b0;
      in_ready_reg  <= 1'b0;
      out_valid_reg <= 1'b0;
    end else begin
      main_full     <= main_next;
      spare_full    <= spare_next;
      in_ready_reg  <= ~spare_next & ~hold;
      out_valid_reg <= main_next & ~hold_output;
    end
  end

  // Data
  // The free entries follow in_data, so the outputs are known after a flush
  // even before the first beat.
  always @(posedge clk) begin
    if (spare_full) begin
      if (out_fire) begin
        main_data <= spare_data;
      end
    end else if (~main_full | out_fire) begin
      main_data <= in_data;
    end
  end

  always @(posedge clk) begin
    if (~spare_full) begin
      spare_data <= in_data;
    end
  end

  assign in_ready  = in_ready_reg;
  assign out_valid = out_valid_reg;
  assign out_data  = main_data;

endmodule
