# ============================================================================
# slvt_share.tcl : SLVT share of standard cells and utilization
# ============================================================================

# Run with ODB in the environment. Taps, fill and decap cells are physical
# only and are left out of the count, as are macros. Every other placed
# standard cell counts, clock tree and repair buffers and tie cells included.

# Paths from the repository root
# A path is matched in its normalized form and then as given, because file
# normalize resolves the build/ link into the cache folder.
set repository_root [file dirname [file dirname [file normalize [info script]]]]
proc repository_path { path } {
  global repository_root
  foreach absolute [list [file normalize $path] [file join [pwd] $path]] {
    if { [string first $repository_root/ $absolute] == 0 } {
      return [string range $absolute [string length $repository_root/] end]
    }
  }
  return $path
}

if { ![info exists ::env(ODB)] || ![file readable $::env(ODB)] } {
  puts "FAIL: ODB is not set or cannot be read"
  puts "slvt_share: FAIL, missing input"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slvt_limit 32.0

# ============================================================================
# Cells by threshold voltage
# ============================================================================

set counts [dict create L 0 R 0 SL 0]
set left_out [dict create physical 0 macro 0 unplaced 0]
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    dict incr left_out macro
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    dict incr left_out physical
    set physical_area [expr { $physical_area + $area }]
    continue
  }
  if { ![$inst isPlaced] } {
    dict incr left_out unplaced
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] } {
    dict incr counts $flavour
  } else {
    lappend unknown $name
  }
}

set cells [expr { [dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + [llength $unknown] }]
if { $cells == 0 } {
  puts "FAIL: no placed standard cells in [repository_path $::env(ODB)]"
  puts "slvt_share: FAIL, nothing to count"
  exit 1
}

puts "slvt_share: [repository_path $::env(ODB)]"
puts ""
puts "Placed standard cells by threshold voltage"
puts [format "%-8s %8s %8s" flavour cells share]
foreach flavour {L R SL} label {LVT RVT SLVT} {
  puts [format "%-8s %8d %7.2f%%" $label [dict get $counts $flavour] [expr { 100.0 * [dict get $counts $flavour] / $cells }]]
}
puts [format "%-8s %8d" total $cells]
puts [format "Left out: %d taps, fill and decap, %d macros, %d unplaced cells" \
  [dict get $left_out physical] [dict get $left_out macro] [dict get $left_out unplaced]]

# ============================================================================
# Utilization
# ============================================================================

# Standard cells and macros over the core area, with and without the taps
# and decap, fill excluded.
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set fill_area 0.0
foreach inst [$block getInsts] {
  if { [regexp {^FILLER} [[$inst getMaster] getName]] } {
    set master [$inst getMaster]
    set fill_area [expr { $fill_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  }
}
set used [expr { $cell_area + $macro_area }]
puts ""
puts [format "Core %.3f x %.3f um, %.1f um2" [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }] $core_area]
puts [format "Utilization %.2f%% (standard cells %.1f um2, macros %.1f um2), %.2f%% with taps and decap" \
  [expr { 100.0 * $used / $core_area }] $cell_area $macro_area \
  [expr { 100.0 * ($used + $physical_area - $fill_area) / $core_area }]]

# ============================================================================
# Verdict
# ============================================================================

set share [expr { 100.0 * [dict get $counts SL] / $cells }]
puts ""
if { [llength $unknown] } {
  puts "FAIL: [llength $unknown] cells of no known flavour, for example [lindex $unknown 0]"
  puts [format "slvt_share: FAIL, SLVT %.2f%%, %d cells without a flavour" $share [llength $unknown]]
  exit 1
}
if { $share > $slvt_limit } {
  puts [format "FAIL: SLVT share %.2f%% (%d of %d cells) is over %.0f%%" $share [dict get $counts SL] $cells $slvt_limit]
  puts [format "slvt_share: FAIL, SLVT %.2f%% against %.0f%%" $share $slvt_limit]
  exit 1
}
puts [format "slvt_share: PASS, SLVT %.2f%% against %.0f%%" $share $slvt_limit]
