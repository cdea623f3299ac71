# ============================================================================
# hold_tree.tcl : hold repair in mode func at the fast corner
# ============================================================================

# With both corners in one session, the timer gives the divided clocks the
# slow corner's delay up to and through the divider at the fast corner too.
# The clk_h registers then capture some 50 ps late at FF, and the tree
# stage's repair buffered about 900 paths into clk_h that sign-off, with one
# corner a session, finds met. Mode func is therefore repaired for hold in
# one session for each corner (TREE_HOLD_CORNER with TREE_HOLD_LIBS), the
# fast corner first. The setup that this may cost at the slow corner is
# repaired after global routing. Reads 4_cts.odb and writes TREE_HOLD_ODB.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl

foreach lib $::env(TREE_HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report 4_1_hold_$::env(TREE_HOLD_CORNER)_pre

repair_timing -hold -hold_margin $::env(TREE_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

stage_report 4_1_hold_$::env(TREE_HOLD_CORNER)
write_db $::env(TREE_HOLD_ODB)
