# ============================================================================
# connect.tcl : supply pins of cells added by repair
# ============================================================================

# Buffers that repair adds after the power grid step have no supply until
# the global connection rules are applied again.
global_connect
