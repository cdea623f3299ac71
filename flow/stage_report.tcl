# ============================================================================
# stage_report.tcl : slack, cells and area after a stage
# ============================================================================

# Worst and total negative setup slack of each clock at the slow corner, and
# worst hold at both, in ps. With one corner loaded it serves for both.
proc scene_args { scene } {
  if { [llength [sta::scenes]] > 1 } {
    return [list -scenes $scene]
  }
  return {}
}

proc group_slack { group delay scene } {
  set paths [find_timing_paths -path_delay $delay -path_group $group -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 {*}[scene_args $scene]]
  set worst ""
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set total [expr { $total + $slack }]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    set first [find_timing_paths -path_delay $delay -path_group $group -group_path_count 1 {*}[scene_args $scene]]
    if { [llength $first] } {
      set worst [get_property [lindex $first 0] slack]
    }
  }
  return [list $worst $total [llength $paths]]
}

proc stage_report { stage } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [report_file $stage.figures.rpt]
  set lines {}

  foreach clock [all_clocks] {
    set group [get_name $clock]
    lassign [group_slack $group max slow] worst total failing
    if { $worst eq "" } {
      continue
    }
    lappend lines [format "%s setup %-8s slow  WNS %8.1f ps  TNS %10.1f ps  %5d failing" \
      $stage $group $worst $total $failing]
    foreach scene {slow fast} {
      lassign [group_slack $group min $scene] worst total failing
      lappend lines [format "%s hold  %-8s %-5s WNS %8.1f ps  TNS %10.1f ps  %5d failing" \
        $stage $group $scene $worst $total $failing]
    }
  }

  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
         [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    incr cells
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  }
  lappend lines [format "%s cells %d  area %.1f um2 (no taps, fill or macros)" $stage $cells $area]

  foreach line $lines {
    puts $report $line
    puts "figures: $line"
  }
  close $report
}
