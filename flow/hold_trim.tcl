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
# The SDC is read as sign-off reads it (flow/budgets.tcl), as in the routed
# hold stage. The trim stands after that stage's fresh detailed route and
# catches what that route moves under ROUTE_TRIM_MARGIN.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

foreach lib $::env(TRIM_LIBS) {
  read_liberty $lib
}
read_db $::env(TRIM_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/budgets.tcl
read_mode_sdc $::env(TRIM_SDC) $::env(TRIM_MODE) $::env(TRIM_SPEF)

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
