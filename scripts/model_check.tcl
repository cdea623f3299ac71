# ============================================================================
# model_check.tcl : hand-off timing models against the routed layout
# ============================================================================

# Run with SIDE, CORNER (SS or FF) and OUT in the environment:
#   SIDE=layout  MODE, ODB, SPEF, LIBS (that corner's Liberty files): the
#                block, once for each mode
#   SIDE=model   MODE, MODEL (its Liberty model), NETLIST (the hand-off
#                netlist, for the port list): the model in a wrapper
#   SIDE=compare LAYOUT_TSV, MODEL_TSV (lists of tables): side by side
# Both timing sides apply the top's view: each interface's budget from the
# interface specification, counted from the clk edge at the block's pin on
# which its clock rises, and no uncertainty. The layout side also keeps the
# block's own mode constraints and derates, with which the arcs were made.

set budgets {
  {s_axis_*   clk_h    1000  0   1000  0}
  {s_axil_*   clk_h    1250  0   1250  0}
  {pix_*      clk_q    2750  0   2750  0}
  {div_align  clk      500   100 -     -}
  {scan_*     scan_clk 2000  0   2000  0}
}
set multicycle [dict create clk_h 2 clk_q 4]
set tolerance 2.0

proc require { names } {
  foreach name $names {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      puts "FAIL: $name is not set"
      puts "model_check: FAIL, missing input"
      exit 1
    }
  }
}
require {SIDE CORNER OUT}
set corner $::env(CORNER)

proc budget_of { name } {
  foreach row $::budgets {
    if { [string match [lindex $row 0] $name] } {
      return $row
    }
  }
  return ""
}

# Worst slack in ps of the paths through a port, or "-" with none
proc port_slack { port direction side } {
  set flag [expr { $direction eq "input" ? "-from" : "-to" }]
  set ends [find_timing_paths $flag $port -path_delay $side -group_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 || [[lindex $ends 0] is_unconstrained] } {
    return "-"
  }
  return [format %.1f [expr { [[lindex $ends 0] slack] * 1e12 }]]
}

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------

if { $::env(SIDE) eq "compare" } {
  require {LAYOUT_TSV MODEL_TSV}
  set report [open $::env(OUT) w]
  proc say { line } {
    puts $line
    puts $::report $line
  }
  foreach side {layout model} {
    foreach file $::env([string toupper $side]_TSV) {
      set stream [open $file]
      foreach line [split [string trim [read $stream]] "\n"] {
        if { [llength $line] != 5 } {
          puts "FAIL: unparsed line '$line'"
          puts "model_check: FAIL, unparsed table"
          exit 1
        }
        lassign $line name direction clock setup hold
        dict set table $side $name [list $direction $clock $setup $hold]
      }
      close $stream
    }
  }
  set failures 0
  set compared 0
  say [format "%-20s %-6s %-8s %9s %9s %9s %9s  %s" port dir clock "setup L" "setup M" "hold L" "hold M" result]
  dict for {name row} [dict get $table layout] {
    lassign $row direction clock setup hold
    if { ![dict exists $table model $name] } {
      set model {- - - -}
    } else {
      set model [dict get $table model $name]
    }
    lassign $model - - model_setup model_hold
    # The slow model gives an output's latest delay and the fast one its
    # earliest, so outputs are judged for setup at SS and for hold at FF.
    set checks {setup hold}
    if { $direction eq "output" } {
      set checks [expr { $corner eq "SS" ? "setup" : "hold" }]
    }
    set result pass
    foreach check $checks {
      set layout_value [set $check]
      set model_value [set model_$check]
      if { $layout_value eq "-" } {
        continue
      }
      if { $model_value eq "-" } {
        set result "no arc ($check)"
        break
      }
      if { $model_value - $layout_value > $::tolerance } {
        set result [format "model %.1f ps optimistic (%s)" [expr { $model_value - $layout_value }] $check]
        break
      }
    }
    incr compared
    if { $result ne "pass" } {
      incr failures
      say "FAIL: $name $result"
    }
    say [format "%-20s %-6s %-8s %9s %9s %9s %9s  %s" $name $direction $clock $setup $model_setup \
      $hold $model_hold $result]
  }
  if { $compared == 0 } {
    say "model_check: FAIL, no port compared"
    exit 1
  }
  if { $failures } {
    say "model_check: FAIL, $failures of $compared ports, corner $corner"
    close $report
    exit 1
  }
  say "model_check: PASS, $compared ports within $::tolerance ps or pessimistic, corner $corner"
  close $report
  exit 0
}

# ----------------------------------------------------------------------------
# Timing sides
# ----------------------------------------------------------------------------

if { $::env(SIDE) eq "layout" } {
  require {ODB SPEF LIBS}
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
} elseif { $::env(SIDE) eq "model" } {
  require {MODEL NETLIST}
  read_liberty $::env(MODEL)

  # A wrapper with the block's ports, from the hand-off netlist's header
  set stream [open $::env(NETLIST)]
  set declarations {}
  set names {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name] } {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif { [llength $names] && [regexp {^\s*wire} $line] } {
      break
    }
  }
  close $stream
  set wrapper [file join [file dirname $::env(OUT)] model_wrapper_$corner.v]
  set stream [open $wrapper w]
  puts $stream "module ofmt_top ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  ofmt u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ofmt_top
} else {
  puts "FAIL: SIDE must be layout, model or compare"
  exit 1
}

# One mode a session: func for the functional ports, shift for the scan
# ports, which the layout side times with the scan enable free, as the
# flow's shift stage does.
require MODE
set mode $::env(MODE)
# The layout side reads the grade's constraints of the mode (MODE_SDC), the
# model side the grade's clk period (GRADE, constraints/grade.sdc).
set constraint_dir [file join [file dirname [info script]] .. constraints]
if { $::env(SIDE) eq "layout" } {
  require MODE_SDC
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  if { $mode eq "shift" } {
    unset_case_analysis [get_ports scan_en]
  }
} else {
  require GRADE
  source [file join $constraint_dir grade.sdc]
  set ::ofmt_grade $::env(GRADE)
  create_clock -name clk -period [ofmt_period clk] [get_ports clk]
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
}
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}

set rows {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set row [budget_of $name]
  if { $row eq "" || [string match scan_* $name] != ($mode eq "shift") || $name in {scan_clk scan_en} } {
    continue
  }
  lassign $row pattern clock input_max input_min output_max output_min
  set direction [get_property $port direction]
  set launch $clock
  if { $::env(SIDE) eq "model" && $clock in {clk_h clk_q} } {
    set launch clk
  }
  if { $direction eq "input" } {
    unset_input_delay $port
    set_input_delay -max $input_max -clock $launch $port
    set_input_delay -min $input_min -clock $launch $port
  } else {
    unset_output_delay $port
    set_output_delay -max $output_max -clock $launch $port
    set_output_delay -min $output_min -clock $launch $port
  }
  if { $launch ne $clock } {
    set cycles [dict get $multicycle $clock]
    set flag [expr { $direction eq "input" ? "-from" : "-to" }]
    set_multicycle_path -setup $cycles $flag $port
    set_multicycle_path -hold [expr { $cycles - 1 }] $flag $port
  }
  lappend rows [list $port $name $direction $clock]
}

set results [dict create]
foreach row $rows {
  lassign $row port name direction clock
  set setup [port_slack $port $direction max]
  set hold [port_slack $port $direction min]
  if { $setup ne "-" || $hold ne "-" } {
    dict set results $name [list $name $direction $clock $setup $hold]
  }
}

set stream [open $::env(OUT) w]
dict for {name row} $results {
  puts $stream $row
}
close $stream
puts "model_check: [dict size $results] ports timed on the $::env(SIDE) side, mode $mode, corner $corner"
