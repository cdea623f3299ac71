# ============================================================================
# clocks.tcl : clock structure queries shared by the tree scripts
# ============================================================================

proc compare_by_name { first second } {
  return [string compare [$first getName] [$second getName]]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc iterm_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc is_clock_pin { iterm } {
  if { [$iterm getSigType] in {POWER GROUND} } {
    return 0
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  return [expr { $pin ne "" && [get_property $pin is_clock] }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Clock root cells
# ----------------------------------------------------------------------------

# The clock muxes are the cells that the clk port and the generated clock
# sources drive. Behind each generated clock source lie its buffer, the
# cells back to the divider flop, and the gates that load that flop.
proc clock_muxes { } {
  set block [ord::get_db_block]
  set muxes [dict create]
  set starts [list [[$block findBTerm clk] getNet]]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { ![get_property $source is_port] } {
        lappend starts [[sta::sta_to_db_pin $source] getNet]
      }
    }
  }
  foreach net $starts {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && ![[$inst getMaster] isSequential] } {
        dict set muxes [$inst getName] $inst
      }
    }
  }
  return [dict values $muxes]
}

# Cells from each generated clock source back to its divider flop
proc divider_path_cells { } {
  set cells {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_property $source is_port] } {
        continue
      }
      set inst [[sta::sta_to_db_pin $source] getInst]
      for { set depth 0 } { $depth < 8 } { incr depth } {
        lappend cells $inst
        if { [[$inst getMaster] isSequential] } {
          break
        }
        set inputs [signal_inputs $inst]
        if { [llength $inputs] != 1 } {
          break
        }
        set driver [net_driver [[lindex $inputs 0] getNet]]
        if { $driver eq "NULL" } {
          break
        }
        set inst [$driver getInst]
      }
    }
  }
  return $cells
}

proc clock_root_cells { } {
  set cells [dict create]
  foreach mux [clock_muxes] {
    dict set cells [$mux getName] $mux

    # Select inverter of the mux
    foreach iterm [signal_inputs $mux] {
      set driver [net_driver [$iterm getNet]]
      if { $driver ne "NULL" && [regexp {^INV} [[[$driver getInst] getMaster] getName]] } {
        dict set cells [[$driver getInst] getName] [$driver getInst]
      }
    }
  }

  foreach inst [divider_path_cells] {
    dict set cells [$inst getName] $inst

    # Gates that load the divider flop
    if { [[$inst getMaster] isSequential] } {
      foreach iterm [signal_inputs $inst] {
        if { [is_clock_pin $iterm] } {
          continue
        }
        set driver [net_driver [$iterm getNet]]
        if { $driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential] } {
          dict set cells [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
  }
  return [dict values $cells]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Mux that roots the tree of a clock: the first load behind its source,
# through buffers, that is neither buffer nor flop
proc tree_mux { clock } {
  set block [ord::get_db_block]
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  if { [get_property $source is_port] } {
    set nets [list [[$block findBTerm [get_name $source]] getNet]]
  } else {
    set nets [list [[sta::sta_to_db_pin $source] getNet]]
  }
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [[$inst getMaster] isSequential] } {
        continue
      }
      if { [regexp {^BUF} [[$inst getMaster] getName]] } {
        lappend nets [output_net $inst]
      } else {
        return $inst
      }
    }
  }
  utl::error FLW 931 "No clock mux found behind the source of $clock."
}

# Buffers, inverters and clock gates of a tree below its mux, as a list of
# {net driver-iterm depth}, and the sink clock pins reached
proc tree_nets { mux } {
  set nets {}
  set sinks {}
  set queue [list [list [output_net $mux] 0]]
  while { [llength $queue] } {
    set queue [lassign $queue item]
    lassign $item net depth
    if { $net eq "NULL" } {
      continue
    }
    lappend nets [list $net [net_driver $net] $depth]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]) } {
        lappend sinks $iterm
      } elseif { [regexp {^(BUF|INV|CKINV|ICG)} [$master getName]] } {
        lappend queue [list [output_net $inst] [expr { $depth + 1 }]]
      }
    }
  }
  return [list $nets $sinks]
}

proc iterm_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Late rising arrival at a pin in ps, the slow corner's in a session with
# both corners
proc late_arrival { iterm } {
  set value [get_property [iterm_pin $iterm] arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

# Arrivals of the clock pins of a tree's registers, macros left out
proc register_arrivals { mux } {
  set arrivals {}
  foreach iterm [lindex [tree_nets $mux] 1] {
    if { [[[$iterm getInst] getMaster] isBlock] || ![is_clock_pin $iterm] } {
      continue
    }
    set value [late_arrival $iterm]
    if { $value ne "" } {
      lappend arrivals $value
    }
  }
  return $arrivals
}

proc mean { values } {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}
