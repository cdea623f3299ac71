# ============================================================================
# ports_control.sdc : control port (AXI4-Lite, clk_h)
# ============================================================================

set outside [at_mean_arrival clk_h]

set control_inputs [get_ports {
  s_axil_awaddr* s_axil_awvalid
  s_axil_wdata*  s_axil_wstrb*  s_axil_wvalid
  s_axil_bready
  s_axil_araddr* s_axil_arvalid
  s_axil_rready
}]
set control_outputs [get_ports {
  s_axil_awready s_axil_wready
  s_axil_bresp*  s_axil_bvalid
  s_axil_arready
  s_axil_rdata*  s_axil_rresp*  s_axil_rvalid
}]

set_input_delay  {*}$outside -max 1250 $control_inputs
set_input_delay  {*}$outside -min 0    $control_inputs
set_output_delay {*}$outside -max 1250 $control_outputs
set_output_delay {*}$outside -min 0    $control_outputs
