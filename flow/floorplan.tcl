# ============================================================================
# floorplan.tcl : scan flops and core size of ofmt
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The generated clocks hang on the buffers after the divider, so they must
# survive every buffer removal of the flow.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { ![get_property $source is_port] } {
      set_dont_touch [get_cells -of_objects $source]
    }
  }
}

scan_replace

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# The core is sized from the scan netlist so that cells and macros fill the
# target share of it. Its width must hold the row buffer with a side band of
# at least SIDE_BAND_MIN on either hand, because shorter rows beside a macro
# get no taps.

set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [to_um [$master getWidth]] * [to_um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set row_buffer [row_buffer_macros]
set banks [dict size $row_buffer]
set lines [dict size [dict get $row_buffer 0]]
set ram [[dict get $row_buffer 0 0] getMaster]
set macro_width [to_um [$ram getWidth]]
set macro_height [to_um [$ram getHeight]]
set row_width [expr { $banks * $lines * $macro_width + $lines * $::env(MACRO_CHANNEL) }]

# Widths step by 0.432 um, a whole number of sites (0.054) and M5 tracks
# (0.048). Heights step by eight rows (2.16 um, a whole number of M4 tracks)
# from 8k + 4 rows, so that a macro flipped flush with the north edge has its
# M4 pins on tracks. Of the sizes within the aspect band, the one nearest
# the target utilization is taken.
set site 0.054
set row 0.27
set grid 0.432
set target [expr { $::env(CORE_UTILIZATION_TARGET) / 100.0 }]
set used_area [expr { $cell_area + $macro_area }]
set core_area [expr { $used_area / $target }]
set width_min [expr { ceil(($row_width + 2 * $::env(SIDE_BAND_MIN)) / $grid - 1e-6) * $grid }]
lassign $::env(CORE_ASPECT_BAND) aspect_min aspect_max

set best ""
for { set rows 4 } { $rows * $row <= $width_min / $aspect_min * 2 } { incr rows 8 } {
  set height [expr { $rows * $row }]
  set width [expr { max($width_min, round($core_area / $height / $grid) * $grid) }]
  set aspect [expr { $width / $height }]
  if { $aspect < $aspect_min || $aspect > $aspect_max } {
    continue
  }
  set error [expr { abs($used_area / ($width * $height) - $target) }]
  if { $best eq "" || $error < $best_error } {
    set best [list $width $height]
    set best_error $error
  }
}
if { $best eq "" } {
  utl::error FLW 910 "No core size fits the row buffer within the aspect band $::env(CORE_ASPECT_BAND)."
}
lassign $best width height

set margin $::env(CORE_EDGE_MARGIN)
set core_right [expr { $margin + $width }]
set core_top [expr { $margin + $height }]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr { $core_right + $margin }] \
  [expr { $core_top + $margin }]]

set utilization [expr { 100.0 * $used_area / ($width * $height) }]
set report [report_file floorplan_size.rpt]
foreach {label value} [list \
  "cell area, scan flops (um2)"   [format %.1f $cell_area] \
  "macro area (um2)"              [format %.1f $macro_area] \
  "row buffer width (um)"         [format %.2f $row_width] \
  "minimum core width (um)"       [format %.3f $width_min] \
  "core width (um)"               [format %.3f $width] \
  "core height (um)"              [format %.3f $height] \
  "core rows"                     [expr { round($height / $row) }] \
  "aspect ratio"                  [format %.3f [expr { $width / $height }]] \
  "utilization (%)"               [format %.2f $utilization] \
  "side band (um)"                [format %.3f [expr { ($width - $row_width) / 2 }]] \
  "south band height (um)"        [format %.2f [expr { $height - $macro_height }]] \
  "core area"                     $::env(CORE_AREA) \
  "die area"                      $::env(DIE_AREA)] {
  puts $report [format "%-30s %s" $label $value]
  puts [format "floorplan: %-30s %s" $label $value]
}
close $report
