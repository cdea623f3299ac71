# ============================================================================
# cuts.tcl : via resistance for extraction
# ============================================================================

# OpenRCX reads via resistance from the technology's cut layers, which the
# kit's LEF leaves at zero, so the extracted wires of run F03 were faster
# than sign-off's and hid slew misses. The cut layers take the platform's
# own via resistance (kilohms in its RC script, ohms here).
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms] } {
    set layer [[ord::get_db_tech] findLayer $via]
    if { $layer eq "NULL" } {
      utl::error FLW 970 "The platform's via layer $via is not in the technology."
    }
    $layer setResistance [expr { $kilohms * 1000.0 }]
    incr cuts
  }
}
close $stream
if { $cuts == 0 } {
  utl::error FLW 971 "No via resistance found in the platform's RC script."
}
puts "cuts: via resistance set on $cuts cut layers"
