# ============================================================================
# clocks_func.sdc : clk and its divided clocks clk_h, clk_q
# ============================================================================

# One pin by name pattern, or an error, so a renamed cell cannot leave a
# divided clock undefined.
proc ofmt_clock_pin {pattern} {
  set pins [get_pins -hierarchical -quiet $pattern]
  if {[llength $pins] != 1} {
    error "clock pin $pattern: [llength $pins] matches, expected exactly one"
  }
  return $pins
}

# ============================================================================
# Main clock
# ============================================================================

# The period is the speed grade's (grade.sdc).
create_clock -name clk -period [ofmt_period clk] [get_ports clk]

# ============================================================================
# Divided clocks
# ============================================================================

# Each divided clock is defined on the clock buffer after its divider flop.
# A clock defined on the flop's own output stops the clock tree builder, and
# the clock mux after the buffer is held on its functional input by
# test_mode, so no mux pin ever carries two clocks.
create_generated_clock -name clk_h -source [get_ports clk] -divide_by 2 \
  [ofmt_clock_pin *u_clk_h_buf?u_cell/Y]

# clk_q rises only together with a rising clk_h edge, which -divide_by 4
# from the same source gives.
create_generated_clock -name clk_q -source [get_ports clk] -divide_by 4 \
  [ofmt_clock_pin *u_clk_q_buf?u_cell/Y]

# ============================================================================
# Uncertainty
# ============================================================================

# 3% of each period for setup (grade.sdc), 8 ps for hold in every grade
foreach clock {clk clk_h clk_q} {
  set_clock_uncertainty -setup [ofmt_setup_uncertainty $clock] [get_clocks $clock]
}
set_clock_uncertainty -hold  8   [get_clocks {clk clk_h clk_q}]
