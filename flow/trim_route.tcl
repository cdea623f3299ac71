# ============================================================================
# trim_route.tcl : the trim stage's delay cells on the routed database
# ============================================================================

# The trim stage's last session. The delay cells that flow/hold_trim.tcl
# found for each mode and corner (TRIM_LISTS) go in front of their
# endpoints, in the way of flow/route_eco.tcl, but only the nets whose pins
# changed lose their wires. The router also clears the markers that it
# finds in any routed database (about 178 on M1 and M2 in run F31, in its
# third and fourth iterations), and the nets it routes again there move
# endpoints off the lists: in run F31 one clock leaf buffer's delay fell by
# 2.4 ps. The stage is therefore kept for misses that sign-off would fail
# (flow/config.mk). It reads TRIM_ODB with the typical libraries
# (TRIM_ROUTE_LIBS) and writes TRIM_ROUTE_ODB only when it changed
# something, and otherwise a note beside it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl

source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(TRIM_ROUTE_LIBS) {
  read_liberty $lib
}
read_db $::env(TRIM_ODB)

set block [ord::get_db_block]
set report [report_file [file rootname [file tail $::env(TRIM_ROUTE_ODB)]].rpt]

# Each list line holds an endpoint, its cell count and its slack before.
# An endpoint listed in more than one mode or corner takes the larger count.
set hold_cells [dict create]
foreach list $::env(TRIM_LISTS) {
  set stream [open $list]
  foreach line [split [read $stream] "\n"] {
    if { [string trim $line] eq "" } {
      continue
    }
    if { ![regexp {^(\S+) ([0-9]+) (-?[0-9.]+)$} $line -> pin count slack] } {
      utl::error FLW 993 "Unreadable line in $list: $line"
    }
    if { ![dict exists $hold_cells $pin] || [dict get $hold_cells $pin] < $count } {
      dict set hold_cells $pin $count
    }
    puts $report "hold: $pin, [format %.1f $slack] ps, $count cells ([file tail $list])"
  }
  close $stream
}
puts $report "hold: [dict size $hold_cells] endpoints,\
  [tcl::mathop::+ 0 {*}[dict values $hold_cells]] delay cells"
puts "trim_route: [dict size $hold_cells] endpoints take delay cells"

if { [dict size $hold_cells] == 0 } {
  close $report
  set stream [open $::env(TRIM_ROUTE_ODB).none w]
  puts $stream "no hold miss under the trim margin"
  close $stream
  exit
}

# Fill is taken out before the new cells are legalised and put back after
# routing. Fill has no signal pins, so no wire changes with it.
foreach filler [concat [insts_of_master FILLER*] [insts_of_master DECAP*]] {
  odb::dbInst_destroy $filler
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment M2 $::env(M2_ROUTING_ADJUSTMENT)
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set touched {}
dict for {name count} $hold_cells {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    utl::error FLW 994 "Hold endpoint $name is not in the database."
  }
  set iterm [sta::sta_to_db_pin $pin]
  lappend touched [$iterm getNet]
  lassign [iterm_centre $iterm] x y
  for { set cell 0 } { $cell < $count } { incr cell } {
    insert_buffer -buffer_cell $::env(ROUTE_HOLD_CELL) -load_pins $pin \
      -location [list [to_um $x] [to_um $y]] -buffer_name route_hold -net_name route_hold_net
  }
}
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" } {
        lappend touched [$iterm getNet]
      }
    }
  }
}

# Only the new cells move in legalisation.
set new_names [dict create]
foreach cell $new_cells {
  dict set new_names [$cell getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts $report "[$cell getName] ([[$cell getMaster] getName]) placed at [format "%.3f %.3f" [to_um $x] [to_um $y]]"
}

set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets routed again: [llength $touched]"
global_route -end_incremental

set stem [file rootname [file tail $::env(TRIM_ROUTE_ODB)]]
detailed_route -output_drc [file join $::env(REPORTS_DIR) ${stem}_drc.rpt] -verbose 1
set markers [detailed_route_num_drvs]
filler_placement $::env(FILL_CELLS)
global_connect
puts $report "detailed routing markers: $markers"
close $report
if { $markers > 0 } {
  utl::error FLW 995 "Trim route left $markers routing markers."
}

write_db $::env(TRIM_ROUTE_ODB)
