# ============================================================================
# shift_mode.tcl : scan shift mode after the clock tree
# ============================================================================

# The flow's own stages see mode func only. In mode shift, scan_clk reaches
# all three trees through the clock muxes, without the divider that delays
# clk_h and clk_q behind clk in mode func, so the divided trees then run
# some 100 ps ahead of the clk tree, and scan_in, which counts from the
# mean arrival, reaches flops on the late clk tree too soon (run F02: hold
# -80.6 ps at SS from scan_in, and 219 crossings from clk_h registers into
# engine registers). This stage runs in a session of its own with only the
# shift constraints loaded:
#   1. delay cells on scan_clk ahead of the clk_h and clk_q muxes put the
#      divided trees CROSSING_OFFSET behind clk in mode shift too, as in
#      mode func; they sit on the mux's test input, which mode func never
#      selects;
#   2. hold repair at both corners with HOLD_SLACK_MARGIN;
#   3. every cell added here is set dont_touch, so that the repair of mode
#      func after global routing, which cannot see mode shift, keeps them.
# It reads 4_cts.odb and writes the database to SHIFT_MODE_ODB.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/stage_report.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

stage_report 4_2_shift_mode_pre

# ----------------------------------------------------------------------------
# Tree alignment in mode shift
# ----------------------------------------------------------------------------

set muxes [dict create \
  clk   [$block findInst u_clocks.u_clk_mux.u_cell] \
  clk_h [$block findInst u_clocks.u_clk_h_mux.u_cell] \
  clk_q [$block findInst u_clocks.u_clk_q_mux.u_cell]]
dict for {clock mux} $muxes {
  if { $mux eq "NULL" } {
    utl::error FLW 950 "The clock mux of $clock is not in the database."
  }
}

proc shift_means { muxes } {
  set means [dict create]
  dict for {clock mux} $muxes {
    dict set means $clock [mean [register_arrivals $mux]]
  }
  return $means
}

# A delay cell between scan_clk and the mux's test input (A1)
proc delay_test_input { mux } {
  set iterm [$mux findITerm A1]
  lassign [inst_centre $mux] x y
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net [[$iterm getNet] getName] \
    -load_pins [iterm_pin $iterm] -location [list [to_um [expr { $x - 1080 }]] [to_um $y]] \
    -buffer_name shift_delay -net_name shift_delay_net
}

set report [report_file shift_mode.rpt]
set offset $::env(CROSSING_OFFSET)
set tolerance $::env(CROSSING_TOLERANCE)
set added [dict create clk_h 0 clk_q 0]
foreach clock {clk_h clk_q} {
  set cell_delay 25.0
  for { set step 0 } { $step < $::env(CLOCK_DELAY_LIMIT) } { incr step } {
    set means [shift_means $muxes]
    set error [expr { [dict get $means $clock] - [dict get $means clk] - $offset }]
    set line [format "shift alignment: clk %.1f %s %.1f ps, %+.1f ps from plan" \
      [dict get $means clk] $clock [dict get $means $clock] $error]
    puts $line
    puts $report $line
    if { $error >= -$tolerance || abs($error + $cell_delay) >= abs($error) } {
      break
    }
    delay_test_input [dict get $muxes $clock]
    dict incr added $clock
    estimate_parasitics -placement
    set now [mean [register_arrivals [dict get $muxes $clock]]]
    set cell_delay [expr { max(5.0, $now - [dict get $means $clock]) }]
  }
}
dict for {clock count} $added {
  puts $report "delay cells ahead of the $clock mux test input: $count"
  puts "shift alignment: $count delay cells ahead of the $clock mux test input"
}
set means [shift_means $muxes]
foreach clock {clk clk_h clk_q} {
  puts $report [format "mean register arrival in mode shift, %-5s %.1f ps" $clock [dict get $means $clock]]
}

# ----------------------------------------------------------------------------
# Hold repair in mode shift
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set kept 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts $report "cells added in mode shift, set dont_touch: $kept"
puts "shift mode: $kept cells added and set dont_touch"
close $report

stage_report 4_2_shift_mode
write_db $::env(SHIFT_MODE_ODB)
