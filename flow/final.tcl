# ============================================================================
# final.tcl : final timing with parasitics at each corner
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl

# The stock report reads the extracted parasitics once, which leaves the
# fast corner a few ps off. ASAP7 has one extraction rule set, so the same
# file serves both corners.
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  utl::error FLW 950 "No extracted parasitics in $spef."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
stage_report 6_final

set stream [open [file join $::env(REPORTS_DIR) 6_final_paths.rpt] w]
close $stream
foreach scene $::env(CORNERS) {
  foreach delay {max min} {
    report_checks -path_delay $delay -group_path_count 3 -scenes $scene -format full_clock_expanded \
      >> [file join $::env(REPORTS_DIR) 6_final_paths.rpt]
  }
}
