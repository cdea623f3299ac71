# ============================================================================
# route_eco.tcl : hold cells and clock leaf splits on the routed database
# ============================================================================

# Two edits share one new route. The delay cells that flow/hold_eco.tcl
# found for each mode (HOLD_ECO_LISTS) go in front of their endpoints. The
# tree is built on placement estimates, which put every leaf's sink slew
# near 15 ps, and on the routed layout of run F12 one leaf of 30 registers
# over 50 um reached 69 ps at TT, over the 60 ps that sign-off allows a
# register clock pin. Such a leaf gives its far half to a new leaf buffer on
# the same parent. The stage reads ECO_ODB with ECO_SPEF and the typical
# libraries (CLOCK_ECO_LIBS). It writes ROUTE_ECO_ODB only when it changed
# something, and otherwise a note beside it, so the layout stays as it was.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/clocks.tcl

source_env_var_if_exists PLATFORM_TCL
foreach lib $::env(CLOCK_ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set block [ord::get_db_block]
set limit [expr { $::env(CLOCK_SINK_SLEW_LIMIT) }]
set report [report_file [file rootname [file tail $::env(ROUTE_ECO_ODB)]].rpt]

# ----------------------------------------------------------------------------
# Leaves over the limit
# ----------------------------------------------------------------------------

set leaves [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isSequential] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    if { [[$iterm getMTerm] getName] ne "CLK" } {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/CLK]
    if { $pin eq "" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { [string is double -strict $slew] && $slew > $limit } {
      set net [$iterm getNet]
      dict lappend leaves [$net getName] [format %.1f $slew]
    }
  }
}
puts $report "register clock pins over $limit ps at TT: [llength [concat {*}[dict values $leaves]]]"
puts "route_eco: [dict size $leaves] leaves with register clock pins over $limit ps at TT"

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------

# Each list line holds an endpoint, its cell count and its slack before.
# An endpoint listed in both modes takes the larger count.
set hold_cells [dict create]
if { ![info exists ::env(HOLD_ECO_LISTS)] } {
  utl::error FLW 965 "HOLD_ECO_LISTS is not set."
}
foreach list $::env(HOLD_ECO_LISTS) {
  set stream [open $list]
  foreach line [split [read $stream] "\n"] {
    if { [string trim $line] eq "" } {
      continue
    }
    if { ![regexp {^(\S+) ([0-9]+) (-?[0-9.]+)$} $line -> pin count slack] } {
      utl::error FLW 963 "Unreadable line in $list: $line"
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
puts "route_eco: [dict size $hold_cells] endpoints take hold cells"

if { [dict size $leaves] == 0 && [dict size $hold_cells] == 0 } {
  close $report
  set stream [open $::env(ROUTE_ECO_ODB).none w]
  puts $stream "no register clock pin over $limit ps at TT and no hold miss under the margin"
  close $stream
  exit
}

# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

# The sinks are ordered along the longer side of the leaf's box and cut at
# the median. The half whose centre lies further from the leaf buffer moves
# to a new buffer of the same cell at that centre.
proc split_leaf { net index } {
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if { $driver eq "" || [llength $sinks] < 2 } {
    utl::error FLW 960 "Clock leaf [$net getName] has no driver or a single sink."
  }
  set buffer [$driver getInst]
  set parent [[$buffer findITerm A] getNet]
  if { $parent eq "NULL" } {
    utl::error FLW 961 "Leaf buffer [$buffer getName] has no input net."
  }

  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sinks] / 2 }]
  lassign [$driver getAvgXY] found driver_x driver_y
  set best ""
  foreach group [list [lrange $sinks 0 [expr { $half - 1 }]] [lrange $sinks $half end]] {
    set count [llength $group]
    set centre_x [expr { round([::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double($count)) }]
    set centre_y [expr { round([::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double($count)) }]
    set distance [expr { hypot($centre_x - $driver_x, $centre_y - $driver_y) }]
    if { $best eq "" || $distance > [lindex $best 0] } {
      set best [list $distance $group $centre_x $centre_y]
    }
  }
  lassign $best distance group centre_x centre_y

  set master [[ord::get_db] findMaster $::env(LEAF_BUFFER_CELL)]
  set new_buffer [odb::dbInst_create $block $master clkbuf_leaf_split_$index]
  $new_buffer setLocation $centre_x $centre_y
  $new_buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block clknet_leaf_split_$index]
  $new_net setSigType CLOCK
  [$new_buffer findITerm A] connect $parent
  [$new_buffer findITerm Y] connect $new_net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $new_net
  }
  return [list $parent $net $new_net $new_buffer [llength $group] [to_um [expr { round($distance) }]]]
}

# Every other instance stays where it is. The fill is taken out before
# routing and put back after it, in the order of the flow's own routing
# stage. A new detailed route of the routed database starts from about 170
# markers that no edit causes (run F14), and the router clears them in its
# fourth iteration.
foreach filler [concat [insts_of_master FILLER*] [insts_of_master DECAP*]] {
  odb::dbInst_destroy $filler
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment M2 $::env(M2_ROUTING_ADJUSTMENT)
global_route -start_incremental
set touched {}
set new_buffers {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
dict for {name count} $hold_cells {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    utl::error FLW 964 "Hold endpoint $name is not in the database."
  }
  set iterm [sta::sta_to_db_pin $pin]
  lappend touched [$iterm getNet]
  lassign [iterm_centre $iterm] x y
  for { set cell 0 } { $cell < $count } { incr cell } {
    insert_buffer -buffer_cell $::env(ROUTE_HOLD_CELL) -load_pins $pin \
      -location [list [to_um $x] [to_um $y]] -buffer_name route_hold -net_name route_hold_net
  }
}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend new_buffers $inst
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" } {
        lappend touched [$iterm getNet]
      }
    }
  }
}

set index 0
dict for {name slews} $leaves {
  lassign [split_leaf [$block findNet $name] $index] parent net new_net new_buffer moved distance
  puts $report "$name: [llength $slews] pins over, worst [tcl::mathfunc::max {*}$slews] ps;\
    $moved sinks moved to [$new_buffer getName], [format %.1f $distance] um from the leaf buffer"
  lappend touched $parent $net $new_net
  lappend new_buffers $new_buffer
  incr index
}

set new_names [dict create]
foreach buffer $new_buffers {
  dict set new_names [$buffer getName] 1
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
foreach buffer $new_buffers {
  lassign [$buffer getLocation] x y
  puts $report "[$buffer getName] placed at [format "%.3f %.3f" [to_um $x] [to_um $y]]"
}

foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# With the old wires standing, a probe of 82 hold cells stopped the router
# in its third iteration with DRT-1231, a pin beside a new cell without an
# access point. With hold cells every wire is therefore taken out, and the
# layout is routed afresh from its guides.
if { [dict size $hold_cells] > 0 } {
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set stem [file rootname [file tail $::env(ROUTE_ECO_ODB)]]
detailed_route -output_drc [file join $::env(REPORTS_DIR) ${stem}_drc.rpt] -verbose 1
set markers [detailed_route_num_drvs]
filler_placement $::env(FILL_CELLS)
global_connect
puts $report "detailed routing markers: $markers"
close $report
if { $markers > 0 } {
  utl::error FLW 962 "Routed ECO left $markers routing markers."
}

write_db $::env(ROUTE_ECO_ODB)
