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

create_clock -name clk -period 1250 [get_ports clk]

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

set_clock_uncertainty -setup 38  [get_clocks clk]
set_clock_uncertainty -setup 75  [get_clocks clk_h]
set_clock_uncertainty -setup 150 [get_clocks clk_q]
set_clock_uncertainty -hold  8   [get_clocks {clk clk_h clk_q}]
