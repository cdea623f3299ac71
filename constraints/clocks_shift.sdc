# ============================================================================
# clocks_shift.sdc : scan shift clock and the held divider
# ============================================================================

# ============================================================================
# Shift clock
# ============================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# ============================================================================
# Divider clock
# ============================================================================

# With its clock mux on scan_clk, clk reaches only the two divider flops,
# which test_mode holds. It is defined so that they stay clocked registers.
create_clock -name clk -period 1250 [get_ports clk]

# ============================================================================
# Uncertainty
# ============================================================================

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -setup 38  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks {scan_clk clk}]
