# ============================================================================
# ports_pixel.sdc : raster output port (valid/ready, clk_q)
# ============================================================================

set outside [at_mean_arrival clk_q]

set pixel_inputs  [get_ports pix_ready]
set pixel_outputs [get_ports {pix_data* pix_valid pix_sof pix_eol}]

set_input_delay  {*}$outside -max 2750 $pixel_inputs
set_input_delay  {*}$outside -min 0    $pixel_inputs
set_output_delay {*}$outside -max 2750 $pixel_outputs
set_output_delay {*}$outside -min 0    $pixel_outputs
