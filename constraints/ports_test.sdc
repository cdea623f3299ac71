# ============================================================================
# ports_test.sdc : ports at the tester in shift mode (scan_clk)
# ============================================================================

set outside [at_mean_arrival scan_clk]

# ============================================================================
# Scan chains
# ============================================================================

set_input_delay  {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0    [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0    [get_ports scan_out*]

# ============================================================================
# Functional ports
# ============================================================================

# The tester also drives and strobes the functional pins on scan_clk during a
# shift, so they take the chains' budget in place of their functional one.
# div_align is among them: in shift mode its capture register is a scan flop
# on the scan_clk tree, and test_mode holds the divider that it would align.
set tester_inputs  [get_ports -filter "direction == input"  {s_axis_* pix_* s_axil_* div_align}]
set tester_outputs [get_ports -filter "direction == output" {s_axis_* pix_* s_axil_*}]

set_input_delay  {*}$outside -max 2000 $tester_inputs
set_input_delay  {*}$outside -min 0    $tester_inputs
set_output_delay {*}$outside -max 2000 $tester_outputs
set_output_delay {*}$outside -min 0    $tester_outputs
