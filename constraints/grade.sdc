# ============================================================================
# grade.sdc : the speed grades of the block
# ============================================================================

# The one place that holds the clock period of each speed grade (specification
# section 14). Each grade is named by its clk frequency in MHz and gives the
# clk period in ps. clk_h and clk_q are clk divided by 2 and by 4, and each
# clock's setup uncertainty is 3% of its period, rounded up to the
# picosecond. flow/config.mk reads the table below for synthesis, so keep
# one grade a line, between the braces.
set ofmt_grades {
  800 1250
  900 1111
}

# The grade being read: func_900.sdc sets ::ofmt_grade before it reads
# func.sdc, and without it func.sdc gives the 800 MHz grade.
proc ofmt_grade {} {
  if { [info exists ::ofmt_grade] } {
    return $::ofmt_grade
  }
  return 800
}

# Period of clk, clk_h or clk_q in the grade being read (ps)
proc ofmt_period { clock } {
  set grade [ofmt_grade]
  if { ![dict exists $::ofmt_grades $grade] } {
    error "speed grade $grade is not in grade.sdc"
  }
  set divide [dict get {clk 1 clk_h 2 clk_q 4} $clock]
  return [expr { $divide * [dict get $::ofmt_grades $grade] }]
}

# Setup uncertainty: 3% of the period, rounded up to the picosecond, in
# integer arithmetic so that 3% of 2500 stays 75
proc ofmt_setup_uncertainty { clock } {
  return [expr { (3 * [ofmt_period $clock] + 99) / 100 }]
}
