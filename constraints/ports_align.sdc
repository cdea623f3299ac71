# ============================================================================
# ports_align.sdc : divider alignment input
# ============================================================================

set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 500 [get_ports div_align]
set_input_delay {*}$outside -min 100 [get_ports div_align]
