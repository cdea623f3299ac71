# ============================================================================
# ports_scan_idle.sdc : scan chain ports in func mode
# ============================================================================

# The scan ports are idle in func mode. No tester drives scan_in, which still
# reaches the scan input of the first flop in its chain, and none strobes
# scan_out, which follows the last flop of its chain on any of the three
# trees. The chains exist only once the flow has stitched them. Before that,
# scan_in drives nothing and scan_out is tied low, so nothing is bounded.
set chain_starts [get_fanout -from [get_ports scan_in*] -endpoints_only -flat]

if {[llength $chain_starts]} {
  # Both ports are bounded by the chains' 2 ns budget in place of a clock.
  set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*]
  set_max_delay 2000 -ignore_clock_latency -to [get_ports scan_out*]

  # The hold check is dropped because nothing outside launches or captures
  # these ports in func mode.
  set_false_path -hold -from [get_ports scan_in*]
  set_false_path -hold -to [get_ports scan_out*]
}
