# ============================================================================
# cts.tcl : clock root placement and macro clock pins
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Divider path
# ----------------------------------------------------------------------------

# Synthesis leaves the divider flops and the inverters behind them at the
# smallest drive. With the clock buffers and muxes on that path, they are
# what the divided trees carry ahead of their roots and clk does not, so
# they are raised to x3 and every cell on the path is made SLVT.
foreach inst [concat [divider_path_cells] [clock_muxes]] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_[A-Z]+$} $name -> cell] } {
    continue
  }
  regsub {^(DFFHQN|INV)x[0-9]+$} $cell {\1x3} cell
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
  if { $master eq "NULL" || [$master getName] eq $name } {
    continue
  }
  set untouched [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $untouched
  puts "clock root: [$inst getName] $name -> [$master getName]"
}

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------

# The divider flops, the cells between each flop and its clock buffer, the
# gates that load the flops, the buffers and the three clock muxes are drawn
# to the clk pin in the rows above it. They are then legalized and fixed, so
# that later legalization cannot drift them away.
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set root_cells [clock_root_cells]

set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set span [to_dbu 6]
set left [expr { $pin_x - $span / 2 }]
set left [expr { [$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width }]

set x $left
set row 0
foreach inst [lsort -command compare_by_name $root_cells] {
  set cell_width [[$inst getMaster] getWidth]
  if { $x + $cell_width > $left + $span } {
    set x $left
    incr row
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr { [$core yMin] + $row * $row_height }]
  incr x $cell_width
}

detailed_placement

set limit [to_dbu $::env(CLOCK_ROOT_RADIUS)]
set report [report_file clock_root.rpt]
puts $report [format "%-48s %-22s %8s %8s %9s" cell master x y "from clk"]
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
  lassign [inst_centre $inst] x y
  set distance [expr { hypot($x - $pin_x, $y - $pin_y) }]
  set line [format "%-48s %-22s %8.3f %8.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [to_um $x] [to_um $y] [to_um $distance]]
  puts $report $line
  puts "clock root: $line"
  if { $distance > $limit } {
    close $report
    utl::error FLW 930 "[$inst getName] lies [format %.1f [to_um $distance]] um from the clk pin,\
more than $::env(CLOCK_ROOT_RADIUS) um."
  }
}
close $report

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers. Their clock pins are taken off the clock
# nets here and hung on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [macro_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![is_clock_pin $iterm] } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "clock root: [llength $::macro_clock_pins] macro clock pins taken off their nets"
