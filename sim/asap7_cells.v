// ============================================================================
// asap7_cells.v : behavioural models of the kit cells used in the RTL
// ============================================================================

// These stand in for the kit's own models, whose timing primitives the
// simulators here handle poorly. Only the cells named in rtl/cells are
// modelled.

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(*) begin
    if (!CLK) enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

module AO22x2_ASAP7_75t_R (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx2_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign Y = ~A;

endmodule

module BUFx4_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign Y = A;

endmodule
