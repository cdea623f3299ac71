# ============================================================================
# shift.sdc : scan shift mode constraints of ofmt
# ============================================================================

# The parts sit beside this file. The flow reads a copy of it from its
# results folder, and then finds them beside its design folder instead.
set constraint_dir [file dirname [file normalize [info script]]]
if {![file exists $constraint_dir/clocks_shift.sdc] && [info exists ::env(DESIGN_DIR)]} {
  set constraint_dir [file normalize $::env(DESIGN_DIR)/../constraints]
}
if {![file exists $constraint_dir/clocks_shift.sdc]} {
  error "constraint files not found beside [info script]"
}

source $constraint_dir/clocks_shift.sdc

# ============================================================================
# Mode
# ============================================================================

# test_mode = 1 puts scan_clk on all three clock trees, holds the divider and
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# scan_en = 1 shifts every scan flop from its scan input and opens every
# clock gate.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Environment
# ============================================================================

source $constraint_dir/ports_drive.sdc
source $constraint_dir/derates.sdc

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl
source $constraint_dir/ports_test.sdc
source $constraint_dir/resets.sdc
