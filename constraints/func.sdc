# ============================================================================
# func.sdc : functional mode constraints of ofmt
# ============================================================================

# The parts sit beside this file. The flow reads a copy of it from its
# results folder, and then finds them beside its design folder instead.
set constraint_dir [file dirname [file normalize [info script]]]
if {![file exists $constraint_dir/clocks_func.sdc] && [info exists ::env(DESIGN_DIR)]} {
  set constraint_dir [file normalize $::env(DESIGN_DIR)/../constraints]
}
if {![file exists $constraint_dir/clocks_func.sdc]} {
  error "constraint files not found beside [info script]"
}

source $constraint_dir/grade.sdc
source $constraint_dir/clocks_func.sdc

# ============================================================================
# Mode
# ============================================================================

# test_mode = 0 selects clk, clk_h and clk_q at the clock muxes, lets the
# divider run and puts the reset synchronizers in circuit.
set_case_analysis 0 [get_ports test_mode]

# scan_en = 0 keeps every scan flop on its functional input and every clock
# gate on its functional enable.
set_case_analysis 0 [get_ports scan_en]

# The scan flop's Liberty has an SI hold check that no SE condition guards,
# so the case above leaves every scan hop timed for hold at this mode's
# clocks. With SE at 0 the flop never takes SI, so that check guards nothing
# here, and it is cut for hold only. Mode shift times SI in full, and
# scripts/scan_select_proof.sh proves on the netlist that every SE is 0 in
# this mode. The netlist has no SI pins before scan insertion.
set scan_inputs [get_pins -quiet */SI]
if {[llength $scan_inputs] > 0} {
  set_false_path -hold -to $scan_inputs
}

# ============================================================================
# Environment
# ============================================================================

source $constraint_dir/ports_drive.sdc
source $constraint_dir/derates.sdc

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl
source $constraint_dir/ports_align.sdc
source $constraint_dir/ports_stream.sdc
source $constraint_dir/ports_pixel.sdc
source $constraint_dir/ports_control.sdc
source $constraint_dir/ports_scan_idle.sdc
source $constraint_dir/resets.sdc
