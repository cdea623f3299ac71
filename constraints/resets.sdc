# ============================================================================
# resets.sdc : asynchronous reset inputs
# ============================================================================

# The reset pins are asynchronous to every clock. In func mode each reaches
# only the first stage of the two-flop synchronizer in its own domain, and in
# shift mode test_mode bypasses the synchronizers, so the pins reach the
# reset logic directly. The delay is bounded to one period of clk as the mode
# defines it (the grade's in func, 1250 ps in shift), so an assertion lands
# within one cycle of the fastest clock. The hold check
# is dropped because an asynchronous pin has no launch edge to hold against.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports {rst_n rst_h_n rst_q_n}]
set_false_path -hold -from [get_ports {rst_n rst_h_n rst_q_n}]
