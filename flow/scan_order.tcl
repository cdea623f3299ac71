# ============================================================================
# scan_order.tcl : scan chains stitched again in clock tree order
# ============================================================================

# The chains are first stitched by location, before the tree exists, so a
# hop often joins registers on different leaves, and the clock skew between
# them eats the hold slack that a hop within one leaf keeps. Once the tree
# is built, each tree's registers are taken leaf by leaf, from the latest
# mean leaf arrival to the earliest, so a hop that crosses leaves launches
# later than it captures. Within a leaf the registers follow their nearest
# neighbour.

# Net at an SI pin, walking from a scan input port through buffers
proc scan_head_net { bterm } {
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI" } {
        return [list $net [$iterm getInst]]
      }
      if { [regexp {^BUF} [$master getName]] } {
        set next [output_net [$iterm getInst]]
      }
    }
    set net $next
  }
  utl::error FLW 970 "Scan input [$bterm getName] reaches no scan flop."
}

proc net_sinks { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# Pin at which the chain leaves for the scan output port, walking back from
# the port through buffers that serve the port alone. A buffer that also
# drives the last flop's functional loads stays where it is, because moving
# it would hand those loads to another flop.
proc scan_tail_pin { bterm } {
  set net [$bterm getNet]
  set pin $bterm
  while { $net ne "NULL" } {
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
      break
    }
    set master [[$driver getInst] getMaster]
    if { [string match SDFH* [$master getName]] } {
      return [list $pin $net]
    }
    if { ![regexp {^BUF} [$master getName]] } {
      break
    }
    if { [net_sinks $net] > 1 } {
      return [list $pin $net]
    }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
  utl::error FLW 971 "Scan output [$bterm getName] is driven by no scan flop."
}

proc squared_distance { first second } {
  lassign [inst_centre $first] x0 y0
  lassign [inst_centre $second] x1 y1
  return [expr { double($x1 - $x0) ** 2 + double($y1 - $y0) ** 2 }]
}

# Registers of one leaf, nearest neighbour first, starting next to a flop
proc leaf_walk { insts previous } {
  set ordered {}
  while { [llength $insts] } {
    set best 0
    if { $previous ne "" } {
      set best_distance ""
      set index 0
      foreach inst $insts {
        set distance [squared_distance $previous $inst]
        if { $best_distance eq "" || $distance < $best_distance } {
          set best_distance $distance
          set best $index
        }
        incr index
      }
    }
    set previous [lindex $insts $best]
    lappend ordered $previous
    set insts [lreplace $insts $best $best]
  }
  return $ordered
}

# Pins that each scan flop reaches through buffers, other than SI pins and
# the scan output ports: its functional loads, which a new chain order must
# leave as they are.
proc functional_loads { } {
  set loads [dict create]
  foreach inst [insts_of_master SDFH*] {
    set found {}
    set nets [list [[$inst findITerm QN] getNet]]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      if { $net eq "NULL" } {
        continue
      }
      foreach bterm [$net getBTerms] {
        if { ![string match scan_out* [$bterm getName]] } {
          lappend found [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if { [regexp {^BUF} $master] } {
          lappend nets [output_net $load]
        } elseif { !([string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI") } {
          lappend found "[$load getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    dict set loads [$inst getName] [lsort $found]
  }
  return $loads
}

proc scan_reorder { chains } {
  set block [ord::get_db_block]
  set loads_before [functional_loads]

  # Chains as they stand
  set heads [dict create]
  set tails [dict create]
  set chain_tree [dict create]
  for { set chain 0 } { $chain < $chains } { incr chain } {
    lassign [scan_head_net [$block findBTerm "scan_in\[$chain\]"]] net first
    dict set heads $chain $net
    dict set tails $chain [lindex [scan_tail_pin [$block findBTerm "scan_out\[$chain\]"]] 0]
    dict lappend chain_tree [scan_tree $first] $chain
  }

  # Registers by leaf, and leaves by tree
  set leaf_members [dict create]
  set tree_leaves [dict create]
  foreach inst [insts_of_master SDFH*] {
    set tree [scan_tree $inst]
    if { ![dict exists $chain_tree $tree] } {
      utl::error FLW 972 "Scan flop [$inst getName] is on tree $tree, which no chain serves."
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if { ![dict exists $leaf_members $leaf] } {
      dict lappend tree_leaves $tree $leaf
    }
    dict lappend leaf_members $leaf $inst
  }

  # Every SI comes off its net, and the tail pins off theirs
  set old_nets {}
  foreach inst [insts_of_master SDFH*] {
    set iterm [$inst findITerm SI]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  dict for {chain pin} $tails {
    lappend old_nets [[$pin getNet] getName]
    $pin disconnect
  }

  set report [report_file scan_order.rpt]
  puts $report [format "%-6s %-8s %7s %7s %12s %12s" chain tree length leaves "first leaf" "last leaf"]
  dict for {tree leaf_names} $tree_leaves {
    set keyed {}
    foreach net_name $leaf_names {
      set insts [dict get $leaf_members $net_name]
      set arrivals {}
      foreach inst $insts {
        set value [late_arrival [$inst findITerm CLK]]
        if { $value ne "" } {
          lappend arrivals $value
        }
      }
      if { [llength $arrivals] == 0 } {
        utl::error FLW 973 "No clock arrival on leaf $net_name of tree $tree."
      }
      lappend keyed [list [mean $arrivals] $net_name $insts]
    }
    set keyed [lsort -real -decreasing -index 0 $keyed]

    set ordered {}
    set leaf_of [dict create]
    foreach item $keyed {
      lassign $item arrival net_name insts
      set walk [leaf_walk $insts [lindex $ordered end]]
      foreach inst $walk {
        dict set leaf_of [$inst getName] [list $net_name $arrival]
      }
      lappend ordered {*}$walk
    }

    # Equal segments, matched to the scan pins by height
    set chain_list [dict get $chain_tree $tree]
    set share [llength $chain_list]
    set size [expr { double([llength $ordered]) / $share }]
    set segments {}
    for { set index 0 } { $index < $share } { incr index } {
      set first [expr { int(round($index * $size)) }]
      set last [expr { int(round(($index + 1) * $size)) - 1 }]
      set members [lrange $ordered $first $last]
      lappend segments [list [lindex [inst_centre [lindex $members 0]] 1] $members]
    }
    set pins {}
    foreach chain $chain_list {
      lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found x y
      lappend pins [list $y $chain]
    }
    foreach segment [lsort -integer -index 0 $segments] pin [lsort -integer -index 0 $pins] {
      set members [lindex $segment 1]
      set chain [lindex $pin 1]
      set net [dict get $heads $chain]
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if { $net eq "NULL" } {
          set net [odb::dbNet_create $block "scan_order_[$inst getId]"]
          [$inst findITerm QN] connect $net
        }
      }
      [dict get $tails $chain] connect $net

      set leaf_count [llength [lsort -unique [lmap inst $members { lindex [dict get $leaf_of [$inst getName]] 0 }]]]
      puts $report [format "%-6d %-8s %7d %7d %12.1f %12.1f" $chain $tree [llength $members] $leaf_count \
        [lindex [dict get $leaf_of [[lindex $members 0] getName]] 1] \
        [lindex [dict get $leaf_of [[lindex $members end] getName]] 1]]
    }
  }
  close $report

  # Buffers left driving nothing go, and so do nets left empty
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    remove_dangling_drivers $net
    set net [$block findNet $name]
    if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }

  set changed 0
  dict for {name loads} [functional_loads] {
    if { $loads ne [dict get $loads_before $name] } {
      puts "scan order: functional loads of $name changed"
      incr changed
    }
  }
  if { $changed } {
    utl::error FLW 974 "The new chain order changed the functional loads of $changed scan flops."
  }
  puts "scan order: functional loads of [dict size $loads_before] scan flops unchanged"
}
