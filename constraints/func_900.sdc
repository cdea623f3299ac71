# ============================================================================
# func_900.sdc : functional mode constraints of ofmt, 900 MHz speed grade
# ============================================================================

# The same constraints as func.sdc, with the clock periods and setup
# uncertainties of the 900 MHz grade from grade.sdc. The port budgets stay in
# ns: the fetch DMA, fabric and display engine keep their own clock-to-output
# and setup in this grade.

# The parts sit beside this file. The flow reads a copy of it from its
# results folder, and then finds them beside its design folder instead.
set constraint_dir [file dirname [file normalize [info script]]]
if {![file exists $constraint_dir/func.sdc] && [info exists ::env(DESIGN_DIR)]} {
  set constraint_dir [file normalize $::env(DESIGN_DIR)/../constraints]
}
if {![file exists $constraint_dir/func.sdc]} {
  error "constraint files not found beside [info script]"
}

set ::ofmt_grade 900
if { [catch { source $constraint_dir/func.sdc } message] } {
  unset ::ofmt_grade
  error $message
}
unset ::ofmt_grade
