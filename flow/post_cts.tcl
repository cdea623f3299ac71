# ============================================================================
# post_cts.tcl : macro clocks, tree alignment and timing repair
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clocks.tcl
source $::env(FLOW_DIR)/stage_report.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Divider clock
# ----------------------------------------------------------------------------

# The tree builder takes the clk mux for a macro and delays the divider
# flops to match the whole clk tree behind it, some 300 ps. Those buffers
# are removed, so the flops and the mux sit on the clk port net, a few um
# long, and the divided trees start early.
set chain {}
set nets [list [[$block findBTerm clk] getNet]]
while { [llength $nets] } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] } {
      lappend chain [$inst getName]
      lappend nets [output_net $inst]
    }
  }
}
if { [llength $chain] } {
  remove_buffers {*}$chain
}
puts "divider clock: [llength $chain] tree buffers removed from the clk port net"

# Each clock mux gets a strong buffer beside it, so that it drives no long
# wire to the root of its tree. The tree builder does not look past a
# buffer behind the mux, so it is added only now.
foreach mux [clock_muxes] {
  lassign [inst_centre $mux] x y
  insert_buffer -buffer_cell $::env(CLOCK_ROOT_CELL) -net [[output_net $mux] getName] \
    -location [list [to_um $x] [to_um [expr { $y + 270 }]]] -buffer_name clock_root -net_name clock_root_net
}

# ----------------------------------------------------------------------------
# Scan chains in tree order
# ----------------------------------------------------------------------------

# Before the port buffers, so that the scan ports get theirs on the new
# chain ends. Only the order of arrivals within a tree counts here.
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/scan_order.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
scan_reorder $::env(SCAN_CHAINS)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port needs a buffer between it and the logic. The flow
# buffers the ports before the scan chains exist, and skips clk and the
# inputs held by case analysis, so those are buffered here. Tied outputs
# never switch and keep their tie cell. On clk the buffer is also the tree
# that the divider flops must have ahead of them.
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] == 0 } {
    continue
  }
  if { [$bterm getIoType] eq "INPUT" } {
    set loads [$net getITerms]
    if { [llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      continue
    }
  } else {
    set driver [net_driver $net]
    if { $driver eq "NULL" || [regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
  }
  set cell [expr { [$bterm getName] in {clk scan_clk} ? $::env(CLOCK_ROOT_CELL) : $::env(PORT_BUFFER_CELL) }]
  insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer -net_name port_buffer_net
  lappend buffered [$bterm getName]
}
puts "port buffers: [llength $buffered] ports, [join $buffered { }]"

# ----------------------------------------------------------------------------
# Registers on trunks
# ----------------------------------------------------------------------------

# The tree builder can hang a lone register on a trunk that spans much of
# the core, and its clock pin then sees the slow far end of that net (152 ps
# at TT against 60). Each register on a trunk whose clock slew at the slow
# corner exceeds CLOCK_PIN_SLEW gets a leaf buffer of its own. Those with a
# sharp edge stay, because each buffer costs the tree some latency.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set moved 0
foreach mux [clock_muxes] {
  foreach item [lindex [tree_nets $mux] 0] {
    set net [lindex $item 0]
    set branches 0
    set registers {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isSequential] && ![string match ICG* [$master getName]] } {
        lappend registers $iterm
      } else {
        incr branches
      }
    }
    if { $branches == 0 } {
      continue
    }
    foreach iterm $registers {
      if { [get_property [iterm_pin $iterm] slew_max] <= $::env(CLOCK_PIN_SLEW) } {
        continue
      }
      lassign [inst_centre [$iterm getInst]] x y
      insert_buffer -buffer_cell $::env(LEAF_BUFFER_CELL) -net [$net getName] -load_pins [iterm_pin $iterm] \
        -location [list [to_um $x] [to_um $y]] -buffer_name trunk_leaf -net_name trunk_leaf_net
      incr moved
    }
  }
}
puts "trunk registers: $moved given a leaf buffer"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each macro clock pin is 25 fF, as much as some forty flops, so it gets a
# buffer of its own beside the pin. That buffer hangs on the input net of
# the buffer that drives the leaf buffer nearest the pin, so the macro is
# clocked one tree level ahead of the registers around it. Hung level with
# the leaf buffers (run F07), the pins came out up to 28 ps behind the
# registers that write them at FF, and the 50 ps macro input hold left the
# least hold slack of the block. The read side has the macro's 218 ps
# clock to output in hand. The buffers are made by database edits, which
# the resizer's journal does not follow, so the parasitics are estimated
# afresh after them.
proc macro_clock_tap { iterm mux } {
  lassign [tree_nets $mux] nets sinks
  lassign [iterm_centre $iterm] pin_x pin_y
  set best ""
  foreach item $nets {
    lassign $item net driver depth
    if { $driver eq "NULL" || $depth == 0 } {
      continue
    }
    set leaf 0
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [[[$load getInst] getMaster] isSequential] } {
        set leaf 1
        break
      }
    }
    if { !$leaf } {
      continue
    }
    lassign [iterm_centre $driver] x y
    set distance [expr { hypot($x - $pin_x, $y - $pin_y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance [[[$driver getInst] findITerm A] getNet]]
    }
  }
  if { $best eq "" } {
    utl::error FLW 932 "No leaf of the tree reaches [[$iterm getInst] getName]."
  }
  set net [lindex $best 1]

  # One level up, where a buffer drives the leaf
  set parent [net_driver $net]
  if { $parent ne "NULL" && [regexp {^BUF} [[[$parent getInst] getMaster] getName]] } {
    set net [[[$parent getInst] findITerm A] getNet]
  }
  return $net
}

set buffer_master [[ord::get_db] findMaster $::env(MACRO_BUFFER_CELL)]
set macros {}
foreach record $::macro_clock_pins {
  lassign $record inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set mux [[net_driver [$block findNet $net_name]] getInst]
  set net [macro_clock_tap $iterm $mux]

  # A netlist gives instances and nets one name space, so the two differ
  set index [llength $macros]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  lassign [iterm_centre $iterm] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block macro_clock_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lappend macros [list $iterm $mux $net $buffer]
}
global_connect
estimate_parasitics -placement

# A pin that lies more than MACRO_CLOCK_LEAD ahead of the mean of its tree's
# registers gets delay cells (MACRO_DELAY_CELL, about 18 ps each at SS) ahead
# of its buffer, one at a time, until it lies within that lead. Where a tree
# builder puts its registers far behind the level that the buffer hangs on,
# the pins would otherwise stretch the skew that counts them: 52 ps ahead on
# the 900 MHz grade's routed layout of run F28, 82.7 ps of clk_h skew at SS.
# The registers' mean does not move, since no register clock changes.
set report [report_file clock_tree.rpt]
puts $report [format "%-44s %-32s %9s %12s %6s" "macro pin" "tree net" arrival "vs registers" delays]
foreach macro $macros {
  lassign $macro iterm mux net buffer
  set register_mean [mean [register_arrivals $mux]]
  set delays 0
  while { [late_arrival $iterm] - $register_mean < -$::env(MACRO_CLOCK_LEAD) && $delays < $::env(CLOCK_DELAY_LIMIT) } {
    set input [$buffer findITerm A]
    lassign [iterm_centre $input] x y
    insert_buffer -buffer_cell $::env(MACRO_DELAY_CELL) -load_pins [iterm_pin $input] \
      -location [list [to_um $x] [to_um $y]] -buffer_name clock_delay -net_name clock_delay_net
    estimate_parasitics -placement
    incr delays
  }
  set offset [expr { [late_arrival $iterm] - $register_mean }]
  set line [format "%-44s %-32s %9.1f %+12.1f %6d" "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
    [$net getName] [late_arrival $iterm] $offset $delays]
  puts $report $line
  puts "macro clock: $line"
  if { $offset > $::env(MACRO_CLOCK_LAG) || $offset < -$::env(MACRO_CLOCK_LEAD) } {
    utl::warn FLW 933 "[[$iterm getInst] getName] is clocked [format %+.1f $offset] ps from its registers."
  }
}

# ----------------------------------------------------------------------------
# Tree alignment
# ----------------------------------------------------------------------------

# The divided trees start behind a flop, an inverter and a buffer, so clk
# gets delay buffers ahead of its tree until the divided registers' mean
# arrival lies CROSSING_OFFSET after that of clk. A divided tree that falls
# early gets them instead.
set offset $::env(CROSSING_OFFSET)
set tolerance $::env(CROSSING_TOLERANCE)
set delay_cell $::env(CLOCK_DELAY_CELL)
set muxes [dict create]
foreach clock {clk clk_h clk_q} {
  dict set muxes $clock [tree_mux $clock]
}

proc tree_means { muxes } {
  set means [dict create]
  dict for {clock mux} $muxes {
    dict set means $clock [mean [register_arrivals $mux]]
  }
  return $means
}

proc delay_tree { mux } {
  set net [output_net $mux]
  lassign [inst_centre $mux] x y
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net [$net getName] \
    -location [list [to_um $x] [to_um [expr { $y + 540 }]]] \
    -buffer_name clock_delay -net_name clock_delay_net
}

# Each step takes the delay cell that leaves the larger of the two errors
# smallest, with the delay of a cell as last measured, and the loop stops
# once no cell would make it smaller.
proc alignment_errors { means offset } {
  return [list [expr { [dict get $means clk_h] - [dict get $means clk] - $offset }] \
               [expr { [dict get $means clk_q] - [dict get $means clk] - $offset }]]
}

set added [dict create clk 0 clk_h 0 clk_q 0]
set cell_delay [dict create clk 25.0 clk_h 25.0 clk_q 25.0]
set means [tree_means $muxes]
for { set step 0 } { $step < $::env(CLOCK_DELAY_LIMIT) } { incr step } {
  lassign [alignment_errors $means $offset] error_h error_q
  puts [format "tree alignment: clk %.1f clk_h %.1f clk_q %.1f ps, clk_h %+.1f clk_q %+.1f ps from plan" \
    [dict get $means clk] [dict get $means clk_h] [dict get $means clk_q] $error_h $error_q]
  set worst [expr { max(abs($error_h), abs($error_q)) }]
  if { $worst <= $tolerance } {
    break
  }
  set best ""
  foreach clock {clk clk_h clk_q} {
    set delay [dict get $cell_delay $clock]
    switch $clock {
      clk   { set predicted [expr { max(abs($error_h - $delay), abs($error_q - $delay)) }] }
      clk_h { set predicted [expr { max(abs($error_h + $delay), abs($error_q)) }] }
      clk_q { set predicted [expr { max(abs($error_h), abs($error_q + $delay)) }] }
    }
    if { $best eq "" || $predicted < [lindex $best 1] } {
      set best [list $clock $predicted]
    }
  }
  lassign $best clock predicted
  if { $predicted >= $worst } {
    break
  }
  delay_tree [dict get $muxes $clock]
  dict incr added $clock
  estimate_parasitics -placement
  set previous [dict get $means $clock]
  set means [tree_means $muxes]
  dict set cell_delay $clock [expr { max(5.0, [dict get $means $clock] - $previous) }]
}
puts $report ""
dict for {clock count} $added {
  puts $report [format "delay cells ahead of %-6s %d" $clock $count]
  puts "tree alignment: $count delay cells ahead of $clock"
}
close $report

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en reaches every scan flop from its port buffer. Both modes hold it
# by case analysis, so no later repair looks at its slew. The case is lifted
# while its buffer tree is built, with SCAN_ENABLE_SLEW_MARGIN (%) kept for
# the routed wires, and comes back with the constraints.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN) -cap_margin $::env(SCAN_ENABLE_SLEW_MARGIN)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port delays count from the mean arrival of their clock at the registers,
# which exists only now, so the constraints are read again. Their loads are
# timed right only once the parasitics are estimated again.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_report 4_cts_pre_repair

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup only: hold in mode func is repaired in a session of its own
# (flow/hold_tree.tcl).
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Trunks, the tree nets that drive no register or macro, are routed at twice
# the spacing of each layer. Their width stays the minimum: the kit's width
# tables allow no width between that and five times it, and a double-width
# wire breaks them. The rule is assigned after repair, which stops on nets
# that carry one (ODB-0445).
set tech [[ord::get_db] getTech]
set spacings {}
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  lappend spacings [$layer getName] [to_um [expr { 2 * [$layer getSpacing] }]]
}
create_ndr -name clock_trunk -spacing $spacings

set trunks 0
dict for {clock mux} $muxes {
  foreach item [lindex [tree_nets $mux] 0] {
    set net [lindex $item 0]
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && ([$master isBlock] ||
           ([$master isSequential] && ![string match ICG* [$master getName]])) } {
        set leaf 1
        break
      }
    }
    if { !$leaf } {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "trunk rule: $trunks clock nets at twice the spacing"

stage_report 4_cts
