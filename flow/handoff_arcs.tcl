# ============================================================================
# handoff_arcs.tcl : port arcs on divided and scan clocks
# ============================================================================

# Run by make handoff once for each corner and mode, with ODB, LIBS (that
# corner's Liberty files only), SPEF, MODE_SDC, CLOCKS and OUT in the
# environment, and PORTS optionally. write_timing_model gives no arc to a port timed against a
# generated clock, nor to the scan ports, which mode func leaves idle. For
# each port whose clock is in CLOCKS this writes Liberty timing groups
# against the rising edge of that clock's source port into OUT, which
# flow/handoff_merge.tcl then puts into the model.
#
# Each arc folds in the clock's latency from the block's clock pin, through
# the divider for clk_h and clk_q. An input's setup constraint is the clock
# period less the setup slack with a zero input delay, and its hold
# constraint the negated hold slack. An output's delay is the period less
# the setup slack with a zero output delay in the slow model, and the hold
# slack in the fast one (MODEL_DELAY = max or min), because one Liberty arc
# carries one delay. Uncertainty is left to the top.

foreach name {ODB LIBS SPEF MODE_SDC CLOCKS MODEL_DELAY OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# mode shift the case on scan_en is lifted, as in the flow's shift stage.
set scan_enable [get_ports scan_en]
if { [sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]] eq "1" } {
  unset_case_analysis $scan_enable
}

foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}

# ----------------------------------------------------------------------------
# Ports and their clocks
# ----------------------------------------------------------------------------

proc worst_end { args } {
  return [lindex [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack] 0]
}

# Pin whose rising edge the arcs of a clock count from. The generated
# clocks clk_h and clk_q are divided from clk on the block.
proc clock_source { clock } {
  if { [get_property [get_clocks $clock] is_generated] } {
    return clk
  }
  return [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
}

# The clock of each port, from the mode's own port delays. PORTS, where it
# is set, keeps only the ports that match one of its patterns.
proc wanted { port } {
  if { ![info exists ::env(PORTS)] || $::env(PORTS) eq "" } {
    return 1
  }
  foreach pattern $::env(PORTS) {
    if { [string match $pattern [get_full_name $port]] } {
      return 1
    }
  }
  return 0
}

set ports {}
foreach port [all_inputs] {
  if { [get_full_name $port] in {clk scan_clk} || ![wanted $port] } {
    continue
  }
  set end [worst_end -from $port -path_delay max]
  if { $end ne "" && ![$end is_path_delay] && ![$end is_unconstrained] } {
    set clock [get_name [get_property $end startpoint_clock]]
    if { $clock in $::env(CLOCKS) } {
      lappend ports [list $port input $clock]
    }
  }
}
foreach port [all_outputs] {
  if { ![wanted $port] } {
    continue
  }
  set end [worst_end -to $port -path_delay max]
  if { $end ne "" && ![$end is_path_delay] && ![$end is_unconstrained] } {
    set clock [get_name [$end target_clk]]
    if { $clock in $::env(CLOCKS) } {
      lappend ports [list $port output $clock]
    }
  }
}
if { [llength $ports] == 0 } {
  puts "FAIL: no port of $::env(MODE_SDC) is timed against $::env(CLOCKS)"
  exit 1
}

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------

proc ps { seconds } {
  return [format %.5f [expr { $seconds * 1e12 }]]
}

# Slack of the worst path through the port for one data edge, in s
proc edge_slack { port direction edge side } {
  set end [worst_end -${edge}_$direction $port -path_delay $side]
  if { $end eq "" } {
    return ""
  }
  return [$end slack]
}

proc scalar_group { name value } {
  return "        $name\(scalar) \{\n          values(\"$value\");\n        \}\n"
}

set stream [open $::env(OUT) a]
set written 0
foreach item $ports {
  lassign $item port direction clock
  set name [get_full_name $port]
  set period [get_property [get_clocks $clock] period]
  set related [clock_source $clock]
  unset_input_delay $port
  unset_output_delay $port

  if { $direction eq "input" } {
    set_input_delay 0 -clock $clock $port
    set values {}
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [edge_slack $port from $edge $side]
        if { $slack eq "" } {
          puts "FAIL: no $side path from $edge of $name"
          exit 1
        }
        dict set values $side $edge [expr { $side eq "max" ? $period * 1e-12 - $slack : -$slack }]
      }
    }
    set text ""
    foreach {side type} {max setup_rising min hold_rising} {
      append text "      timing() \{\n        related_pin : \"$related\";\n        timing_type : $type;\n"
      append text [scalar_group rise_constraint [ps [dict get $values $side rise]]]
      append text [scalar_group fall_constraint [ps [dict get $values $side fall]]]
      append text "      \}\n"
    }
  } else {
    set_output_delay 0 -clock $clock $port
    set side $::env(MODEL_DELAY)
    set values {}
    foreach edge {rise fall} {
      set slack [edge_slack $port to $edge $side]
      if { $slack eq "" } {
        puts "FAIL: no $side path to $edge of $name"
        exit 1
      }
      dict set values $edge [expr { $side eq "max" ? $period * 1e-12 - $slack : $slack }]
      dict set slews $edge [get_property $port slew_${side}_$edge]
    }
    set text "      timing() \{\n        related_pin : \"$related\";\n        timing_type : rising_edge;\n"
    append text [scalar_group cell_rise [ps [dict get $values rise]]]
    append text [scalar_group rise_transition [format %.5f [dict get $slews rise]]]
    append text [scalar_group cell_fall [ps [dict get $values fall]]]
    append text [scalar_group fall_transition [format %.5f [dict get $slews fall]]]
    append text "      \}\n"
  }
  puts -nonewline $stream "@pin $name $clock\n$text@end\n"
  incr written
}
close $stream
puts "handoff_arcs: $written ports against [join $::env(CLOCKS) {, }] from $::env(MODE_SDC)"
