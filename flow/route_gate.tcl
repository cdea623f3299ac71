# ============================================================================
# route_gate.tcl : global route figures and the detailed route gate
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl

stage_report 5_1_grt

# The congestion reports list every overflowing gcell. Detailed routing
# starts only when none is left and setup at the slow corner is nearly met,
# because the router cannot mend either and takes longest of all stages.
set overflow 0
foreach name {congestion.rpt congestion_post_repair_design.rpt congestion_post_repair_timing.rpt
              congestion_post_recover_power.rpt} {
  set path [file join $::env(REPORTS_DIR) $name]
  if { [file exists $path] } {
    set stream [open $path]
    set count [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    puts "route gate: $name lists $count overflowing gcells"
    set overflow [expr { max($overflow, $count) }]
  }
}

set worst [sta::worst_slack_cmd max]
set worst_ps [expr { [sta::time_sta_ui $worst] }]
puts [format "route gate: setup WNS %.1f ps, gate %s ps, overflow %d" $worst_ps $::env(ROUTE_GATE_SLACK) $overflow]
if { $overflow > 0 || $worst_ps < $::env(ROUTE_GATE_SLACK) } {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-gate.odb
  utl::error FLW 940 "Global route is not ready for detailed routing (setup WNS\
[format %.1f $worst_ps] ps, $overflow overflowing gcells); database kept as 5_1_grt-gate.odb."
}
