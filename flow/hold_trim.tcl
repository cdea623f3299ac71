# ============================================================================
# hold_trim.tcl : hold misses of one mode on the routed layout, with the port
#                 budgets as sign-off reads them
# ============================================================================

# The trim stage's first session (one mode, one corner). It reads the routed
# hold stage's database (TRIM_ODB) with its fresh extraction (TRIM_SPEF) and
# writes to TRIM_LIST each endpoint under ROUTE_TRIM_MARGIN with the delay
# cells it needs, in the format of flow/hold_eco.tcl. flow/trim_route.tcl
# then routes them.
#
# The port budgets of the SDC count from the register nearest the mean clock
# arrival (interface specification 2). Two things make them differ from sign-off's in
# the routed hold stage's sessions, which read the SDC before the parasitics
# and with every case of the mode:
# - Without parasitics the mean, and with it the reference register, comes
#   from the unwired tree. Here the parasitics are read before the SDC, and
#   again after it, since a load that the SDC sets is timed wrongly until the
#   parasitics are read again.
# - Mode shift holds scan_en at 1. OpenSTA passes no clock edge through a
#   clock gate whose SE is held at 1, so the registers behind the engine clock
#   gates drop out of the mean, while sign-off times them. Here the case on
#   scan_en is left out while the SDC is read; the session lifts it for the
#   timing in any case, as flow/hold_eco.tcl does.
# With both, the worst hold path of mode shift at FF on the final database of
# the 900 MHz grade read +9.72 ps, as sign-off read it, against +14.56 ps in
# the routed hold stage's view, from a reference register 4.8 ps later.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

foreach lib $::env(TRIM_LIBS) {
  read_liberty $lib
}
read_db $::env(TRIM_ODB)
set ::clock_tree_built 1
read_spef $::env(TRIM_SPEF)

namespace eval ::hold_trim {}
rename set_case_analysis ::hold_trim::set_case_analysis
proc set_case_analysis { value objects } {
  set kept {}
  foreach object $objects {
    if { $::env(TRIM_MODE) eq "shift" && [sta::is_object $object]
         && [sta::object_type $object] eq "Port" && [get_full_name $object] eq "scan_en" } {
      continue
    }
    lappend kept $object
  }
  if { [llength $kept] > 0 } {
    ::hold_trim::set_case_analysis $value $kept
  }
}
read_sdc $::env(TRIM_SDC)
rename set_case_analysis ""
rename ::hold_trim::set_case_analysis ::set_case_analysis
set_propagated_clock [all_clocks]
read_spef $::env(TRIM_SPEF)
if { $::env(TRIM_MODE) eq "shift" } {
  unset_case_analysis [get_ports scan_en]
}

# Rounds of delay cells, as in flow/hold_eco.tcl. An edited net is timed
# without its wire, which reads hold early, so the count errs on the safe
# side.
set margin $::env(ROUTE_TRIM_MARGIN)
set counts [dict create]
set first_slack [dict create]
set stream [open $::env(TRIM_LIST) w]

for { set round 1 } { $round <= $::env(ROUTE_HOLD_ROUNDS) } { incr round } {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  puts "hold_trim: $::env(TRIM_MODE) $::env(TRIM_CORNER), round $round, [llength $paths] endpoints under $margin ps"
  if { [llength $paths] == 0 } {
    break
  }
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    if { [$endpoint is_top_level_port] } {
      utl::error FLW 990 "Hold miss at port $name ([format %.1f [get_property $path slack]] ps) needs a change outside this stage."
    }
    if { ![dict exists $first_slack $name] } {
      dict set first_slack $name [get_property $path slack]
      puts [format "hold_trim: %s %.2f ps" $name [get_property $path slack]]
    }
    set iterm [sta::sta_to_db_pin $endpoint]
    lassign [iterm_centre $iterm] x y
    insert_buffer -buffer_cell $::env(ROUTE_HOLD_CELL) -load_pins $endpoint \
      -location [list [to_um $x] [to_um $y]] -buffer_name route_hold -net_name route_hold_net
    dict incr counts $name
  }
  if { $round == $::env(ROUTE_HOLD_ROUNDS) } {
    utl::error FLW 991 "Hold misses remain after $round rounds of delay cells in mode $::env(TRIM_MODE) at $::env(TRIM_CORNER)."
  }
}

dict for {name count} $counts {
  puts $stream [format "%s %d %.1f" $name $count [dict get $first_slack $name]]
}
close $stream
puts "hold_trim: $::env(TRIM_MODE) $::env(TRIM_CORNER), [dict size $counts] endpoints,\
[tcl::mathop::+ 0 {*}[dict values $counts]] delay cells"
