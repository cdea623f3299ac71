# ============================================================================
# hold_eco.tcl : hold misses of one mode on the extracted layout
# ============================================================================

# The earlier repairs work on estimated wires. This session reads the routed
# database with its extracted parasitics, one mode's constraints and one
# corner's libraries, as sign-off does, and finds the delay cells that each
# endpoint under ROUTE_HOLD_MARGIN needs. It writes them to HOLD_ECO_LIST
# and no database, because the cells are routed by flow/route_eco.tcl. An
# edited net loses its extracted parasitics and is then timed without its
# wire, which reads hold early, so the count errs on the safe side.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

foreach lib $::env(HOLD_ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with
# the mode's case on scan_en every register behind an engine clock gate would
# be untimed here in mode shift, while sign-off times them. The case is left
# out in this session, as in the shift stage after the tree
# (flow/shift_mode.tcl), and the port budgets are set as sign-off sets them
# (flow/budgets.tcl).
source $::env(FLOW_DIR)/budgets.tcl
read_mode_sdc $::env(HOLD_ECO_SDC) $::env(HOLD_ECO_MODE) $::env(ECO_SPEF)

set margin $::env(ROUTE_HOLD_MARGIN)
set counts [dict create]
set first_slack [dict create]
set stream [open $::env(HOLD_ECO_LIST) w]

for { set round 1 } { $round <= $::env(ROUTE_HOLD_ROUNDS) } { incr round } {
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  puts "hold_eco: $::env(HOLD_ECO_MODE) $::env(HOLD_ECO_CORNER), round $round, [llength $paths] endpoints under $margin ps"
  if { [llength $paths] == 0 } {
    break
  }
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    if { [$endpoint is_top_level_port] } {
      utl::error FLW 980 "Hold miss at port $name ([format %.1f [get_property $path slack]] ps) needs a change outside this stage."
    }
    if { ![dict exists $first_slack $name] } {
      dict set first_slack $name [get_property $path slack]
    }
    set iterm [sta::sta_to_db_pin $endpoint]
    lassign [iterm_centre $iterm] x y
    insert_buffer -buffer_cell $::env(ROUTE_HOLD_CELL) -load_pins $endpoint \
      -location [list [to_um $x] [to_um $y]] -buffer_name route_hold -net_name route_hold_net
    dict incr counts $name
  }
  if { $round == $::env(ROUTE_HOLD_ROUNDS) } {
    utl::error FLW 981 "Hold misses remain after $round rounds of delay cells in mode $::env(HOLD_ECO_MODE) at $::env(HOLD_ECO_CORNER)."
  }
}

dict for {name count} $counts {
  puts $stream [format "%s %d %.1f" $name $count [dict get $first_slack $name]]
}
close $stream
puts "hold_eco: $::env(HOLD_ECO_MODE) $::env(HOLD_ECO_CORNER), [dict size $counts] endpoints,\
[tcl::mathop::+ 0 {*}[dict values $counts]] delay cells"
