# ============================================================================
# feed_points.tcl : assumed bump feed points on the M9 straps
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

# The chip's bumps are taken to sit on every M9 strap at FEED_POINT_PITCH,
# in rows that start half a pitch into the core. VDD and VSS straps stand
# half a pitch apart, so each rail has a square array of that pitch.

set block [ord::get_db_block]
set core [$block getCoreArea]
set pitch [to_dbu $::env(FEED_POINT_PITCH)]

set report [report_file feed_points.rpt]
foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      for { set y [expr { [$core yMin] + $pitch / 2 }] } { $y <= [$core yMax] } { incr y $pitch } {
        lappend points [format {["M9", %.3f, %.3f]} [to_um $x] [to_um $y]]
      }
    }
  }
  if { [llength $points] == 0 } {
    utl::error FLW 920 "Net $name has no M9 strap for feed points."
  }
  puts $report "sources.$name = \[[join [lsort -dictionary $points] {, }]\]"
  puts "feed points: $name [llength $points] at $::env(FEED_POINT_PITCH) um"
}
close $report
