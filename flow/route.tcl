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

# Hold is left to the routed database (flow/hold_eco.tcl). This session
# carries both corners, and the timer then gives the divided clocks the
# slow corner's delay up to and through the divider at the fast corner too,
# so a hold repair here would buffer paths into clk_h and clk_q that meet
# hold at sign-off.
proc repair_timing_helper { args } {
  set additional_args {}
  append_env_var additional_args SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var additional_args SETUP_MOVE_SEQUENCE -sequence 1
  append_env_var additional_args TNS_END_PERCENT -repair_tns 1
  append_env_var additional_args SKIP_PIN_SWAP -skip_pin_swap 0
  append_env_var additional_args SKIP_GATE_CLONING -skip_gate_cloning 0
  append_env_var additional_args SKIP_BUFFER_REMOVAL -skip_buffer_removal 0
  append_env_var additional_args SKIP_LAST_GASP -skip_last_gasp 0
  append_env_var additional_args SKIP_VT_SWAP -skip_vt_swap 0
  append_env_var additional_args SKIP_CRIT_VT_SWAP -skip_crit_vt_swap 0
  append_env_var additional_args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  log_cmd repair_timing -setup {*}$additional_args {*}$args -verbose
}
