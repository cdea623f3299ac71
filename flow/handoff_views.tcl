# ============================================================================
# handoff_views.tcl : abstract and timing model of one corner
# ============================================================================

# Run by make handoff once for each corner, with ODB, CORNER, LIBS (that
# corner's Liberty files only), SPEF, SDC and OUT in the environment. With
# more than one corner loaded, every model would get the slow clock to
# output delays.

foreach name {ODB CORNER LIBS SPEF SDC OUT} {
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
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set corner $::env(CORNER)
set library [file join $::env(OUT) ofmt_$corner.lib]
write_timing_model -library_name ofmt_$corner -cell_name ofmt $library
puts "handoff: $library"

if { [info exists ::env(LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  puts "handoff: $::env(LEF)"
}
