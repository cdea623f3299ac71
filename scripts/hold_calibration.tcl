# ============================================================================
# hold_calibration.tcl : hold slack of a repair stage against sign-off
# ============================================================================

# SIDE=stage times a repair stage's database as the flow does, with ODB,
# SDC, SLOW_LIBS, FAST_LIBS, PLATFORM_DIR, LAYER_PARASITICS_FILE, PARASITICS
# (placement or global_routing) and TSV in the environment. STAGE_CORNERS
# narrows the session to one corner. The global route also needs
# MIN_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER, MAX_ROUTING_LAYER,
# CLOCK_ROUTING_LAYERS and M2_ROUTING_ADJUSTMENT from the flow settings.
# SIDE=signoff times the final database at one corner, with ODB, SPEF, SDC,
# CORNER (SS, TT or FF), LIBS and TSV. Both write one row for each endpoint
# and corner. SIDE=compare runs in tclsh and joins STAGE_TSV at STAGE_CORNER
# with SIGNOFF_TSV at SIGNOFF_CORNER into REPORT.
#
# Slack is in ps. The error of an endpoint is its stage slack minus its
# sign-off slack, so a positive error means the stage was optimistic.

proc fail_input { message } {
  puts "FAIL: $message"
  puts "hold_calibration: FAIL"
  exit 1
}

proc require { names } {
  foreach name $names {
    if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
      fail_input "$name is not set"
    }
  }
}

proc require_files { files } {
  foreach file $files {
    if { ![file readable $file] || [file size $file] == 0 } {
      fail_input "$file cannot be read or is empty"
    }
  }
}

require SIDE
set side $::env(SIDE)
if { $side ni {stage signoff compare} } {
  fail_input "SIDE is $side, not stage, signoff or compare"
}

# Errors are summarized only where sign-off slack is below this (ps)
set near_limit 60.0

# ============================================================================
# Compare
# ============================================================================

if { $side eq "compare" } {
  require {STAGE_TSV SIGNOFF_TSV STAGE_CORNER SIGNOFF_CORNER REPORT}
  require_files [list $::env(STAGE_TSV) $::env(SIGNOFF_TSV)]

  # endpoint -> {class launch capture startpoint slack}
  proc read_rows { file corner } {
    set rows [dict create]
    set stream [open $file]
    gets $stream header
    if { $header ne "endpoint\tcorner\tclass\tlaunch\tcapture\tstartpoint\tslack_ps" } {
      close $stream
      fail_input "$file: header not recognized"
    }
    set number 1
    while { [gets $stream line] >= 0 } {
      incr number
      set fields [split $line "\t"]
      if { [llength $fields] != 7 || ![string is double -strict [lindex $fields 6]] } {
        close $stream
        fail_input "$file line $number not parsed: $line"
      }
      lassign $fields endpoint row_corner class launch capture startpoint slack
      if { $row_corner eq $corner } {
        dict set rows $endpoint [list $class $launch $capture $startpoint $slack]
      }
    }
    close $stream
    if { [dict size $rows] == 0 } {
      fail_input "$file holds no endpoint at corner $corner"
    }
    return $rows
  }

  set stage [read_rows $::env(STAGE_TSV) $::env(STAGE_CORNER)]
  set signoff [read_rows $::env(SIGNOFF_TSV) $::env(SIGNOFF_CORNER)]

  # Join on the endpoint, grouped by sign-off class and by clock pair
  set errors [dict create]
  set common [dict create]
  set moved 0
  set joined 0
  dict for {endpoint row} $signoff {
    if { ![dict exists $stage $endpoint] } {
      continue
    }
    incr joined
    lassign $row class launch capture startpoint slack
    lassign [dict get $stage $endpoint] stage_class
    set stage_slack [lindex [dict get $stage $endpoint] 4]
    if { $stage_class ne $class } {
      incr moved
    }
    foreach group [list "class $class" "clocks $launch>$capture" "all"] {
      dict incr common $group
      if { $slack < $near_limit } {
        dict lappend errors $group [list [expr { $stage_slack - $slack }] $endpoint]
      }
    }
  }
  if { $joined == 0 } {
    fail_input "no endpoint is common to both files"
  }
  set stage_only [expr { [dict size $stage] - $joined }]
  set signoff_only [expr { [dict size $signoff] - $joined }]

  proc percentile { sorted fraction } {
    set index [expr { max(0, int(ceil($fraction * [llength $sorted])) - 1) }]
    return [lindex $sorted $index 0]
  }

  set report [open $::env(REPORT) w]
  set lines {}
  lappend lines "stage   $::env(STAGE_TSV) at $::env(STAGE_CORNER)"
  lappend lines "signoff $::env(SIGNOFF_TSV) at $::env(SIGNOFF_CORNER)"
  lappend lines [format "endpoints: %d common, %d at the stage only, %d at sign-off only, %d in another class" \
    $joined $stage_only $signoff_only $moved]
  lappend lines "error = stage slack - sign-off slack (ps), over endpoints with sign-off slack below [format %.0f $near_limit] ps"
  lappend lines ""
  set columns "%-28s %7s %6s %7s %7s %7s %7s  %s"
  lappend lines [format $columns group common near mean p90 p99 max "endpoint of max"]
  foreach group [lsort [dict keys $common]] {
    set count [dict get $common $group]
    if { ![dict exists $errors $group] } {
      lappend lines [format $columns $group $count 0 - - - - -]
      continue
    }
    set sorted [lsort -real -index 0 [dict get $errors $group]]
    set sum 0.0
    foreach item $sorted {
      set sum [expr { $sum + [lindex $item 0] }]
    }
    lassign [lindex $sorted end] maximum endpoint
    lappend lines [format $columns $group $count [llength $sorted] \
      [format %.1f [expr { $sum / [llength $sorted] }]] [format %.1f [percentile $sorted 0.90]] \
      [format %.1f [percentile $sorted 0.99]] [format %.1f $maximum] $endpoint]
  }
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  puts "hold_calibration: PASS"
  exit 0
}

# ============================================================================
# Timing session
# ============================================================================

require {ODB SDC TSV}
set mode [file rootname [file tail $::env(SDC)]]

suppress_message STA 1212
if { $side eq "stage" } {
  set corners {slow fast}
  if { [info exists ::env(STAGE_CORNERS)] } {
    set corners $::env(STAGE_CORNERS)
  }
  if { [llength $corners] == 0 || [llength [lsearch -all -inline -not -regexp $corners {^(slow|fast)$}]] } {
    fail_input "STAGE_CORNERS is '$corners', not slow, fast or both"
  }
  set library_lists [lmap corner $corners { format %s_LIBS [string toupper $corner] }]
  require [concat $library_lists PLATFORM_DIR LAYER_PARASITICS_FILE PARASITICS]
  set parasitics $::env(PARASITICS)
  if { $parasitics ni {placement global_routing} } {
    fail_input "PARASITICS is $parasitics, not placement or global_routing"
  }
  require_files [concat $::env(ODB) $::env(SDC) $::env(LAYER_PARASITICS_FILE) \
    {*}[lmap list $library_lists { set ::env($list) }]]
  if { $parasitics eq "global_routing" } {
    require {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS M2_ROUTING_ADJUSTMENT}
    require_files $::env(PLATFORM_DIR)/fastroute.tcl
  }

  # Both corners in one session, as the flow loads them. A session with
  # the fast corner alone shows what the slow corner adds to it, because
  # with several corners a divided clock can take the slow corner's source
  # latency at the fast corner too.
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(ODB)
  source $::env(LAYER_PARASITICS_FILE)

  # Global route afresh with the flow's layers and capacity. A route read
  # back with read_guides gives estimate_parasitics nothing (GRT-0008).
  if { $parasitics eq "global_routing" } {
    source $::env(PLATFORM_DIR)/fastroute.tcl
    set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
    set_global_routing_layer_adjustment M2 $::env(M2_ROUTING_ADJUSTMENT)
    global_route -congestion_iterations 30
  }
  estimate_parasitics -$parasitics

  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
  # the shift stage lifts the case on scan_en, and so does this view of it.
  set scan_enable [get_ports -quiet scan_en]
  if { [llength $scan_enable] && [sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]] eq "1" } {
    unset_case_analysis $scan_enable
  }
  estimate_parasitics -$parasitics
} else {
  require {SPEF CORNER LIBS}
  require_files [concat $::env(ODB) $::env(SPEF) $::env(SDC) $::env(LIBS)]
  set corners [list $::env(CORNER)]
  if { $::env(CORNER) ni {SS TT FF} } {
    fail_input "CORNER is $::env(CORNER), not SS, TT or FF"
  }

  # One corner, extracted parasitics, constraints as written
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Worst hold path of every endpoint
# ============================================================================

set tester_patterns {s_axis_* pix_* s_axil_* div_align}
set shift [string match shift* $mode]

proc port_class { port } {
  global shift tester_patterns
  set name [get_full_name $port]
  if { [string match scan_in* $name] } {
    return scan_in
  }
  if { $shift } {
    foreach pattern $tester_patterns {
      if { [string match $pattern $name] } {
        return tester_input
      }
    }
  }
  return input
}

proc pin_class { pin } {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  set port [get_property $pin lib_pin_name]
  if { [$master isBlock] } {
    return macro
  }
  if { $port eq "SI" && [string match SDFH* [$master getName]] } {
    return SI
  }
  if { $port eq "D" && [$master isSequential] } {
    return D
  }
  return other
}

proc clock_name { clock } {
  if { $clock in {NULL {}} } {
    return -
  }
  return [get_name $clock]
}

set stream [open $::env(TSV) w]
puts $stream "endpoint\tcorner\tclass\tlaunch\tcapture\tstartpoint\tslack_ps"
set worst [dict create]
foreach corner $corners {
  set options [expr { $side eq "stage" ? [list -corner $corner] : {} }]
  set paths [find_timing_paths -path_delay min {*}$options -group_path_count 10000000 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    close $stream
    fail_input "no hold path at corner $corner"
  }
  set best [dict create]
  foreach path $paths {
    set endpoint [$path pin]
    set name [get_full_name $endpoint]
    set slack [expr { [$path slack] * 1e12 }]
    if { [dict exists $best $name] && [lindex [dict get $best $name] 0] <= $slack } {
      continue
    }
    set start [get_property $path startpoint]
    if { [$start is_top_level_port] && [get_property $start direction] eq "input" } {
      set class [port_class $start]
    } elseif { [$endpoint is_top_level_port] } {
      set class other
    } else {
      set class [pin_class $endpoint]
    }
    dict set best $name [list $slack $class [clock_name [get_property $path startpoint_clock]] \
      [clock_name [get_property $path endpoint_clock]] [get_full_name $start]]
  }
  dict for {name row} $best {
    lassign $row slack class launch capture start
    puts $stream [join [list $name $corner $class $launch $capture $start [format %.2f $slack]] "\t"]
    if { ![dict exists $worst $corner] || $slack < [lindex [dict get $worst $corner] 0] } {
      dict set worst $corner [list $slack $name]
    }
  }
  puts [format "hold_calibration: %s %s corner %s, %d endpoints, worst %.1f ps at %s" \
    $side $mode $corner [dict size $best] {*}[dict get $worst $corner]]
}
close $stream
puts "hold_calibration: PASS"
