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
#   2. hold repair at both corners with SHIFT_HOLD_MARGIN, and
#      SCAN_IN_HOLD_MARGIN on the paths from the scan inputs;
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
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
# with the mode's case on scan_en every register behind an engine clock gate
# would be untimed here. The case is lifted in this session only. Sign-off
# keeps it and times those registers.
unset_case_analysis [get_ports scan_en]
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

# The tester's port delays count from the register nearest the mean arrival
# of scan_clk, chosen when the constraints are read. Chosen before the delay
# cells above, it lay late in the aligned trees, and sign-off read 21 ps
# less hold from the functional inputs than this stage had repaired to (run
# F08). The constraints are therefore read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
stage_report 4_2_shift_mode_aligned
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN) -verbose

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# scan_in counts from the mean arrival of scan_clk, while the first flop of a
# chain may sit at the late end of its tree. Extraction put that flop 57 ps
# after the mean at SS in run F03, where the placement estimate gave much
# less, so three chains missed hold by up to 44.7 ps after a repair to 15 ps.
# Each scan input keeps SCAN_IN_HOLD_MARGIN (ps), with delay cells just
# ahead of the first flop.
foreach port [get_ports scan_in*] {
  for { set step 0 } { $step < $::env(CLOCK_DELAY_LIMIT) } { incr step } {
    set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
    if { $path eq "" } {
      utl::error FLW 951 "No hold path starts at [get_full_name $port]."
    }
    set slack [get_property $path slack]
    set endpoint [get_property $path endpoint]
    puts $report [format "scan input %-12s hold slack %6.1f ps to %s" [get_full_name $port] $slack \
      [get_full_name $endpoint]]
    if { $slack >= $::env(SCAN_IN_HOLD_MARGIN) } {
      break
    }
    set iterm [sta::sta_to_db_pin $endpoint]
    lassign [iterm_centre $iterm] x y
    insert_buffer -buffer_cell $::env(SCAN_IN_DELAY_CELL) -net [[$iterm getNet] getName] \
      -load_pins $endpoint -location [list [to_um $x] [to_um $y]] \
      -buffer_name scan_in_delay -net_name scan_in_delay_net
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Functional inputs at the tester
# ----------------------------------------------------------------------------

# The placement estimate gives the long wires from the functional input pins
# more delay than extraction does. After a repair to SHIFT_HOLD_MARGIN, sign-
# off read up to 14 ps less hold from them than this stage (run F09,
# s_axis_tvalid), so each keeps TESTER_IN_HOLD_MARGIN (ps), with a delay cell
# ahead of its worst endpoint in each round.
set tester_inputs [get_ports -filter "direction == input" {s_axis_* pix_* s_axil_* div_align}]
for { set round 0 } { $round < $::env(CLOCK_DELAY_LIMIT) } { incr round } {
  set inserted 0
  foreach port $tester_inputs {
    set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
    if { $path eq "" || [get_property $path slack] >= $::env(TESTER_IN_HOLD_MARGIN) } {
      continue
    }
    set endpoint [get_property $path endpoint]
    if { [$endpoint is_top_level_port] } {
      utl::error FLW 953 "Hold from [get_full_name $port] ends at port [get_full_name $endpoint]."
    }
    set iterm [sta::sta_to_db_pin $endpoint]
    lassign [iterm_centre $iterm] x y
    insert_buffer -buffer_cell $::env(SCAN_IN_DELAY_CELL) -net [[$iterm getNet] getName] \
      -load_pins $endpoint -location [list [to_um $x] [to_um $y]] \
      -buffer_name tester_in_delay -net_name tester_in_delay_net
    incr inserted
  }
  puts $report "tester inputs, round $round: $inserted delay cells"
  puts "shift mode: tester inputs, round $round, $inserted delay cells"
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# The new cells' supply pins join the rails. global_connect skips cells
# that are dont_touch, so it runs first.
global_connect

set kept 0
set unpowered 0
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        incr unpowered
      }
    }
    $inst setDoNotTouch 1
    incr kept
  }
}
if { $unpowered } {
  utl::error FLW 952 "$unpowered supply pins of cells added in mode shift are on no net."
}
puts $report "cells added in mode shift, set dont_touch: $kept"
puts "shift mode: $kept cells added and set dont_touch"
close $report

stage_report 4_2_shift_mode
write_db $::env(SHIFT_MODE_ODB)
