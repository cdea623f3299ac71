# ============================================================================
# ports_stream.sdc : coded input port (AXI4-Stream, clk_h)
# ============================================================================

set outside [at_mean_arrival clk_h]

set stream_inputs  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set stream_outputs [get_ports s_axis_tready]

set_input_delay  {*}$outside -max 1000 $stream_inputs
set_input_delay  {*}$outside -min 0    $stream_inputs
set_output_delay {*}$outside -max 1000 $stream_outputs
set_output_delay {*}$outside -min 0    $stream_outputs
