// ============================================================================
// asap7_icg.v : ASAP7 clock gate models for gate-level scan simulation
// ============================================================================

// The cell models made from the kit's Liberty leave out the clock gates,
// whose latch is described by a statetable. These follow the same table: the
// enable is latched while CLK is low and GCLK is CLK and the latched enable.

`define ASAP7_ICG(name)                 \
module name (                           \
  output wire GCLK,                     \
  input  wire ENA,                      \
  input  wire SE,                       \
  input  wire CLK                       \
);                                      \
  reg enable;                           \
  always @(CLK or ENA or SE) begin      \
    if (!CLK) enable = ENA | SE;        \
  end                                   \
  assign GCLK = CLK & enable;           \
endmodule

`ASAP7_ICG(ICGx1_ASAP7_75t_L)
`ASAP7_ICG(ICGx1_ASAP7_75t_R)
`ASAP7_ICG(ICGx1_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2_ASAP7_75t_L)
`ASAP7_ICG(ICGx2_ASAP7_75t_R)
`ASAP7_ICG(ICGx2_ASAP7_75t_SL)
`ASAP7_ICG(ICGx3_ASAP7_75t_L)
`ASAP7_ICG(ICGx3_ASAP7_75t_R)
`ASAP7_ICG(ICGx3_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4_ASAP7_75t_L)
`ASAP7_ICG(ICGx4_ASAP7_75t_R)
`ASAP7_ICG(ICGx4_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5_ASAP7_75t_L)
`ASAP7_ICG(ICGx5_ASAP7_75t_R)
`ASAP7_ICG(ICGx5_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_SL)

`undef ASAP7_ICG
