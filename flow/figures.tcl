# ============================================================================
# figures.tcl : cell counts, area and slack of one database
# ============================================================================

# Run by make figures with ODB, SDC and LIBS in the environment. Timing is
# the slow corner's, with estimated parasitics once the cells are placed.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set classes {flop clock_gate buffer inverter logic tie tap fill macro}
set count [dict create]
set area [dict create]
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}
set vt [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set class macro
  } elseif { [regexp {^(TAPCELL)} $name] } {
    set class tap
  } elseif { [regexp {^(FILLER|DECAP)} $name] } {
    set class fill
  } elseif { [regexp {^ICG} $name] } {
    set class clock_gate
  } elseif { [$master isSequential] } {
    set class flop
  } elseif { [regexp {^(BUF|HB)} $name] } {
    set class buffer
  } elseif { [regexp {^INV} $name] } {
    set class inverter
  } elseif { [regexp {^TIE} $name] } {
    set class tie
  } else {
    set class logic
  }
  dict incr count $class
  dict set area $class [expr { [dict get $area $class] +
    double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { $class ni {macro tap fill} && [regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour] } {
    dict incr vt $flavour
  }
}

set cells 0
set cell_area 0.0
foreach class $classes {
  if { $class ni {macro tap fill} } {
    incr cells [dict get $count $class]
    set cell_area [expr { $cell_area + [dict get $area $class] }]
  }
  puts [format "figures: %-12s %7d cells %10.1f um2" $class [dict get $count $class] [dict get $area $class]]
}
puts [format "figures: %-12s %7d cells %10.1f um2 (without taps, fill and macros)" total $cells $cell_area]
puts [format "figures: vt           LVT %.1f%%  RVT %.1f%%  SLVT %.1f%%" \
  [expr { 100.0 * [dict get $vt L] / $cells }] [expr { 100.0 * [dict get $vt R] / $cells }] \
  [expr { 100.0 * [dict get $vt SL] / $cells }]]

set core [$block getCoreArea]
if { [$core dx] > 0 } {
  set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
  set used [expr { $cell_area + [dict get $area tap] + [dict get $area macro] }]
  puts [format "figures: core         %.3f x %.3f um, utilization %.1f%%" \
    [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }] \
    [expr { 100.0 * $used / $core_area }]]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

if { [info exists ::env(SDC)] && [file readable $::env(SDC)] } {
  read_sdc $::env(SDC)
  if { [info exists ::env(PLATFORM_DIR)] } {
    source [file join [file dirname [info script]] rc.tcl]
  }
  # Taps and tie cells are placed from the floorplan on, the logic only by
  # global placement.
  set placed_cells 0
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] } {
      incr placed_cells
    }
  }
  set placed [expr { $placed_cells > [llength [$block getInsts]] / 2 }]
  if { $placed } {
    estimate_parasitics -placement
  }
  puts [format "figures: setup        WNS %s ps  TNS %s ps  (%s)" \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [expr { $placed ? "placement parasitics" : "no wires" }]]

  # Worst and total negative slack of each clock's path group
  foreach clock [all_clocks] {
    set group [get_name $clock]
    set worst [find_timing_paths -path_delay max -path_group $group -group_path_count 1]
    if { [llength $worst] == 0 } {
      continue
    }
    set worst [get_property [lindex $worst 0] slack]
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set total [expr { $total + [get_property $path slack] }]
      incr failing
    }
    puts [format "figures: setup %-6s WNS %7.1f ps  TNS %9.1f ps  %d failing endpoints" \
      $group $worst $total $failing]
  }
  report_checks -path_delay max -group_path_count 1 -format end
}
