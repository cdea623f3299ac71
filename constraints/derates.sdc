# ============================================================================
# derates.sdc : on-chip variation
# ============================================================================

# ============================================================================
# Cells and nets
# ============================================================================

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ============================================================================
# Macros
# ============================================================================

# Both SRAM macros have only a typical timing view, so their cell delays are
# derated by 10% instead of 5% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
