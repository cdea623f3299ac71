# ============================================================================
# route.tcl : layers and capacity for global routing
# ============================================================================

# The tree was built with M5 clock wires, so its nets keep to the layers
# above M4. Signals use MIN_ROUTING_LAYER to MAX_ROUTING_LAYER from the
# floorplan, and nothing is routed on M8 or M9.
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)

# The first detailed route left most of its markers on M2 (end-of-line
# keep-out, shorts), where the rails and the cell pins already crowd. M2
# capacity is cut further so that global routing moves wires up to M3 and
# M4, which had room to spare.
set_global_routing_layer_adjustment M2 $::env(M2_ROUTING_ADJUSTMENT)

# The repair after global routing meets the Liberty slew limit on global
# route parasitics, and detailed wires then left nine pins up to 10% over it
# at sign-off. It keeps ROUTE_SLEW_MARGIN (%) in hand.
set ::env(SLEW_MARGIN) $::env(ROUTE_SLEW_MARGIN)

# Congestion reports of an earlier run would be read by the gate after it
foreach name {congestion.rpt congestion_post_repair_design.rpt congestion_post_repair_timing.rpt
              congestion_post_recover_power.rpt} {
  file delete -force [file join $::env(REPORTS_DIR) $name]
}
