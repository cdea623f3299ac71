# ============================================================================
# handoff_sdc.tcl : flattened constraints of one mode
# ============================================================================

# Run by make handoff with ODB, LIBS, SPEF, MODE_SDC and OUT in the
# environment. The mode's constraints are read on the final layout, so that
# every port delay names the register nearest its clock's mean arrival, and
# written back without the sign-off helpers that they source.

foreach name {ODB LIBS SPEF MODE_SDC OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# func_900.sdc is mode func of the 900 MHz grade, whose views have their own folder
set mode [regsub {_[0-9]+$} [file rootname [file tail $::env(MODE_SDC)]] {}]
set sdc [file join $::env(OUT) ofmt_$mode.sdc]
write_sdc -no_timestamp $sdc

# write_sdc states no units, so the file names those of the kit's Liberty
set stream [open $sdc]
set text [read $stream]
close $stream
set stream [open $sdc w]
puts $stream "# ofmt, mode $mode, written from the final layout by flow/handoff_sdc.tcl"
puts $stream "# Times in ps and capacitances in fF, the units of the ASAP7 Liberty files"
puts -nonewline $stream $text
close $stream
puts "handoff: $sdc"

# The timing models are written from a copy without the input drivers,
# which write_timing_model would count into every arc.
if { [info exists ::env(MODEL_SDC)] } {
  set input [open $sdc]
  set output [open $::env(MODEL_SDC) w]
  set dropped 0
  foreach line [split [read $input] "\n"] {
    if { [string match "set_driving_cell *" $line] } {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  if { $dropped == 0 } {
    puts "FAIL: no set_driving_cell found in $sdc"
    exit 1
  }
  puts "handoff: $::env(MODEL_SDC) without $dropped set_driving_cell lines"
}
