# ============================================================================
# scan.tcl : scan flop replacement and chain stitching
# ============================================================================

# The platform's scan_replace fails on ASAP7, so plain flops are swapped for
# SDFH by database edits. SDFH has only QN, like the DFFHQN that synthesis
# maps to, so the function is kept and every chain stage inverts.

# Flops behind a pin through buffers and inverters only
proc driving_flops { iterm } {
  set flops {}
  set inst [$iterm getInst]
  while { 1 } {
    set inputs {}
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] && [$pin getNet] ne "NULL" } {
        lappend inputs $pin
      }
    }
    if { [llength $inputs] != 1 } {
      return $flops
    }
    set driver "NULL"
    foreach pin [[[lindex $inputs 0] getNet] getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "NULL" } {
      return $flops
    }
    if { [[$driver getMaster] isSequential] } {
      return [list $driver]
    }
    set inst $driver
  }
}

# Flops that stay plain: the divider flops ahead of the generated clocks and
# the two stages of every synchronizer wrapper.
proc scan_excluded_flops { } {
  set excluded [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_property $source is_port] } {
        continue
      }
      foreach flop [driving_flops [sta::sta_to_db_pin $source]] {
        dict set excluded [$flop getName] divider
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {\.stage[12]\$} [$inst getName]] } {
      dict set excluded [$inst getName] synchronizer
    }
  }
  return $excluded
}

proc scan_replace { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set excluded [scan_excluded_flops]

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $excluded $name] } {
      incr kept
      continue
    }
    if { ![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix] } {
      utl::error FLW 901 "Flop $name is a [$master getName], which has no scan replacement."
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if { $scan_master eq "NULL" } {
      utl::error FLW 902 "No SDFHx${drive}_$suffix for $name."
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }

  puts "scan: $swapped flops replaced by SDFH, $kept left plain"
  dict for {name reason} $excluded {
    puts "scan: plain $reason flop $name"
  }
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# The clocks that reach a flop name its tree. With test_mode free scan_clk
# reaches every flop, and the functional clock still tells the trees apart.
proc scan_tree { inst } {
  set names {}
  foreach clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] {
    lappend names [get_name $clock]
  }
  return [join [lsort $names] +]
}

proc inst_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Orders flops in rows of about band_um from south to north, alternating
# direction from row to row.
proc snake_order { insts band_um } {
  set band [to_dbu $band_um]
  set keyed {}
  foreach inst $insts {
    lassign [inst_location $inst] x y
    set row [expr { $y / $band }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set result {}
  foreach item [lsort -integer -index 0 $ordered] {
    lappend result [lindex $item 2]
  }
  return $result
}

# Shares chains among trees by flop count, at least one each.
proc share_chains { counts chains } {
  set total 0
  dict for {tree count} $counts {
    incr total $count
  }
  set shares [dict create]
  set given 0
  dict for {tree count} $counts {
    set share [expr { max(1, int(floor(double($count) * $chains / $total))) }]
    dict set shares $tree $share
    incr given $share
  }
  while { $given < $chains } {
    set best ""
    dict for {tree count} $counts {
      set load [expr { double($count) / [dict get $shares $tree] }]
      if { $best eq "" || $load > $best_load } {
        set best $tree
        set best_load $load
      }
    }
    dict incr shares $best
    incr given
  }
  if { $given > $chains } {
    utl::error FLW 903 "[dict size $counts] clock trees need more than $chains chains."
  }
  return $shares
}

# Removes buffers and tie cells left driving nothing, back from a net.
proc remove_dangling_drivers { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 || $driver eq "NULL" } {
      return
    }
    set master [[$driver getMaster] getName]
    if { ![regexp {^(BUF|TIELO|TIEHI)} $master] } {
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_stitch { chains } {
  set block [ord::get_db_block]

  set trees [dict create]
  foreach inst [insts_of_master SDFH*] {
    set tree [scan_tree $inst]
    if { $tree eq "" } {
      utl::error FLW 904 "Scan flop [$inst getName] has no clock."
    }
    dict lappend trees $tree $inst
  }
  set counts [dict create]
  dict for {tree insts} $trees {
    dict set counts $tree [llength $insts]
  }
  set shares [share_chains $counts $chains]

  # Vertical strips of equal count within each tree
  set groups {}
  dict for {tree insts} $trees {
    set share [dict get $shares $tree]
    set by_x {}
    foreach inst $insts {
      lappend by_x [list [lindex [inst_location $inst] 0] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set size [expr { double([llength $by_x]) / $share }]
    for { set index 0 } { $index < $share } { incr index } {
      set first [expr { int(round($index * $size)) }]
      set last [expr { int(round(($index + 1) * $size)) - 1 }]
      set members {}
      set sum 0
      foreach item [lrange $by_x $first $last] {
        lappend members [lindex $item 1]
        incr sum [lindex $item 0]
      }
      lappend groups [list [expr { $sum / [llength $members] }] $tree $members]
    }
  }

  # Chains west to east take the scan pins west to east
  set pins {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set location [$bterm getFirstPinLocation]
    lappend pins [list [lindex $location 1] $chain]
  }
  set pins [lsort -integer -index 0 $pins]
  set groups [lsort -integer -index 0 $groups]

  set report [report_file scan_chains.rpt]
  puts $report [format "%-6s %-20s %7s  %s" chain tree length "first ... last"]
  foreach group $groups pin $pins {
    lassign $group centre tree members
    set chain [lindex $pin 1]
    set ordered [snake_order $members 10]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block "scan_${chain}_[llength $ordered]_[$inst getId]"]
        [$inst findITerm QN] connect $net
      }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out connect $net
    remove_dangling_drivers $old

    set line [format "%-6d %-20s %7d  %s ... %s" $chain $tree [llength $ordered] \
      [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    puts $report $line
    puts "scan: $line"
  }
  close $report
}
