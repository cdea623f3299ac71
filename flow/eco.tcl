# ============================================================================
# eco.tcl : slew repair on the routed database
# ============================================================================

# The repair after global routing meets the slew limit on global-route
# parasitics, but the detailed wires differ from them, and sign-off found
# pins over the limit (run F04: 2 pins, worst 0.357 ns against 0.32, behind
# an RVT AO22x1). A repair by buffers with a
# new route moved the misses to other nets (64 after one round on run F03's
# database), so this stage changes no wire. The driver of each net over the
# limit on the extracted layout takes its SLVT flavour, whose layout
# differs only in the threshold implants. It reads ROUTED_ODB, the detailed
# route's database, with ECO_SPEF and writes ECO_ODB.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTED_ODB)
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# The wires come from flow/extract.tcl, run in a session of its own, since
# extraction drops the router's patches from the database. A driver swap
# changes no wire, so the same parasitics serve every round.
read_spef $::env(ECO_SPEF)

# Pins over the slew limit at either corner, from the checker's report
proc slew_violators { name } {
  set path [file join $::env(REPORTS_DIR) $name]
  report_check_types -max_slew -violators > $path
  set stream [open $path]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# Driver instance of the net at a pin
proc pin_driver { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    return "NULL"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return "NULL"
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return "NULL"
}

set db [ord::get_db]
set report [report_file eco.rpt]

for { set round 1 } { 1 } { incr round } {
  set pins [slew_violators eco_slew_$round.rpt]
  puts $report "round $round: [llength $pins] pins over the slew limit"
  puts "eco: round $round, [llength $pins] pins over the slew limit"
  if { [llength $pins] == 0 || $round > $::env(ECO_ROUNDS) } {
    break
  }

  set swapped 0
  set drivers [dict create]
  foreach pin $pins {
    set inst [pin_driver $pin]
    if { $inst ne "NULL" } {
      dict set drivers [$inst getName] $inst
    }
  }
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavour] } {
      puts $report "  $name ($master) has no faster flavour"
      continue
    }
    set faster [$db findMaster ${stem}SL]
    if { $faster eq "NULL" || [$inst isDoNotTouch] } {
      puts $report "  $name ($master) cannot be swapped"
      continue
    }
    $inst swapMaster $faster
    puts $report "  $name $master -> [$faster getName]"
    incr swapped
  }
  if { $swapped == 0 } {
    break
  }
}
close $report

stage_report 5_4_eco
write_db $::env(ECO_ODB)
