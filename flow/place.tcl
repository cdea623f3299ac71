# ============================================================================
# place.tcl : scan chains after global placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# Chains are stitched by location once the flops have their places, and the
# new nets get estimated parasitics for the repair that follows.
scan_stitch $::env(SCAN_CHAINS)
estimate_parasitics -placement

# Buffers added by timing-driven placement have no supply yet
global_connect
