# ============================================================================
# check_floorplan.tcl : placed ofmt against its floorplan and scan plan
# ============================================================================

# Run by make check-floorplan with ODB, FLOORPLAN_ODB, SDC and LIBS in the
# environment. The plan's numbers come from flow/config.mk. Any finding fails
# the run.

# Paths from the repository root
# A path is matched in its normalized form and then as given, because file
# normalize resolves the build/ link into the cache folder.
set repository_root [file dirname [file dirname [file normalize [info script]]]]
proc repository_path { path } {
  global repository_root
  foreach absolute [list [file normalize $path] [file join [pwd] $path]] {
    if { [string first $repository_root/ $absolute] == 0 } {
      return [string range $absolute [string length $repository_root/] end]
    }
  }
  return $path
}

set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "FAIL: $message"
}

proc note { message } {
  puts "check_floorplan: $message"
}

foreach name {ODB FLOORPLAN_ODB SDC LIBS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set config [file join [file dirname [info script]] .. flow config.mk]
foreach file [concat $::env(ODB) $::env(FLOORPLAN_ODB) $::env(SDC) $::env(LIBS) $config] {
  if { ![file readable $file] } {
    puts "FAIL: [repository_path $file] cannot be read"
    exit 1
  }
}

# Plain settings of config.mk
set settings [dict create]
set stream [open $config]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^export\s+(\w+)\s*:?=\s*([^$#]*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $stream
proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    puts "FAIL: $name is not set in config.mk"
    exit 1
  }
  return [dict get $settings $name]
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
proc um { value } {
  global dbu
  return [format %.3f [expr { double($value) / $dbu }]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells and macros over the core, taps and fill left out as in the core
# sizing; the share with taps is only reported.
proc utilization { block } {
  set area 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr { double([$master getWidth]) * [$master getHeight] }]
    if { [$master getType] eq "CORE_WELLTAP" } {
      set taps [expr { $taps + $size }]
    } elseif { ![regexp {^(FILLER|DECAP)} [$master getName]] } {
      set area [expr { $area + $size }]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] }]
  return [list [expr { 100.0 * $area / $core_area }] [expr { 100.0 * ($area + $taps) / $core_area }]]
}

# The floorplan's share is read from the floorplan database, before
# placement adds buffers.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set floorplan_block [[$floorplan_db getChip] getBlock]
foreach {stage stage_block band} [list floorplan $floorplan_block FLOORPLAN_UTILIZATION_BAND \
                                       placement $block PLACED_UTILIZATION_BAND] {
  lassign [utilization $stage_block] share share_taps
  lassign [setting $band] low high
  note [format "utilization at %s %.2f%% (%.2f%% with taps), planned %s%% to %s%%" \
    $stage $share $share_taps $low $high]
  if { $share < $low || $share > $high } {
    fail [format "utilization at %s %.2f%% is outside %s%% to %s%%" $stage $share $low $high]
  }
}
if { [[$floorplan_block getCoreArea] dx] != [$core dx] || [[$floorplan_block getCoreArea] dy] != [$core dy] } {
  fail "the core of $::env(FLOORPLAN_ODB) differs from the placed core"
}
odb::dbDatabase_destroy $floorplan_db

set aspect [expr { double([$core dx]) / [$core dy] }]
lassign [setting CORE_ASPECT_BAND] low high
note [format "core %s x %s um, aspect %.3f, planned %s to %s" [um [$core dx]] [um [$core dy]] $aspect $low $high]
if { $aspect < $low || $aspect > $high } {
  fail [format "core aspect %.3f is outside %s to %s" $aspect $low $high]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc pin_side { inst } {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$pin xMin] == [$box xMin] } {
      lappend sides west
    } elseif { [$pin xMax] == [$box xMax] } {
      lappend sides east
    } else {
      lappend sides inside
    }
  }
  set sides [lsort -unique $sides]
  return [expr { [llength $sides] == 1 ? $sides : "mixed" }]
}

proc clock_pin_end { inst } {
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  return [expr { [$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] ? "south" : "north" }]
}

set channel [expr { round([setting MACRO_CHANNEL] * $dbu) }]
set halo [expr { round([setting MACRO_HALO] * $dbu) }]
set row_buffer [dict create]
set others {}
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  if { [regexp {_b([0-9]+)_l([0-9]+)\.} [$inst getName] -> bank line] } {
    dict set row_buffer $line $bank $inst
  } else {
    lappend others $inst
  }
}
if { [dict size $row_buffer] != 4 || [llength $others] != 1 } {
  fail "expected four row buffer pairs and one context RAM, found [dict size $row_buffer] and [llength $others]"
}

set lines [lsort -integer [dict keys $row_buffer]]
set row_left ""
set row_right ""
set row_bottom ""
set previous ""
foreach line $lines {
  if { ![dict exists $row_buffer $line 0] || ![dict exists $row_buffer $line 1] } {
    fail "line $line has no pair of banks"
    continue
  }
  set west [dict get $row_buffer $line 0]
  set east [dict get $row_buffer $line 1]
  foreach inst [list $west $east] side {east west} {
    set box [$inst getBBox]
    if { [$box yMax] != [$core yMax] } {
      fail "[$inst getName] top at [um [$box yMax]] is not flush with the core at [um [$core yMax]]"
    }
    if { [pin_side $inst] ne $side } {
      fail "[$inst getName] has its pins [pin_side $inst], planned $side"
    }
    if { [clock_pin_end $inst] ne "south" } {
      fail "[$inst getName] has its control pins at the north end"
    }
    set row_bottom [expr { $row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin]) }]
  }
  set gap [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]
  if { $gap != $channel } {
    fail "line $line channel is [um $gap] um, planned [um $channel] um"
  }
  if { $previous ne "" && [[$west getBBox] xMin] != [[$previous getBBox] xMax] } {
    fail "line $line does not abut line [expr { $line - 1 }]"
  }
  set previous $east
  if { $row_left eq "" } {
    set row_left [[$west getBBox] xMin]
  }
  set row_right [[$east getBBox] xMax]

  # Soft blockage over the channel
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$blockage isSoft] && [$box xMin] <= [[$west getBBox] xMax] &&
         [$box xMax] >= [[$east getBBox] xMin] && [$box yMin] <= [[$west getBBox] yMin] &&
         [$box yMax] >= [[$west getBBox] yMax] } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "line $line channel has no soft blockage"
  }
}
if { $row_left ne "" } {
  set west_band [expr { $row_left - [$core xMin] }]
  set east_band [expr { [$core xMax] - $row_right }]
  note "row buffer side bands [um $west_band] um and [um $east_band] um"
  if { abs($west_band - $east_band) > 2 * [[lindex [$block getRows] 0] getSpacing] } {
    fail "row buffer is not centred: bands of [um $west_band] and [um $east_band] um"
  }
  if { min($west_band, $east_band) < round([setting SIDE_BAND_MIN] * $dbu) } {
    fail "row buffer side band [um [expr { min($west_band, $east_band) }]] um is under [setting SIDE_BAND_MIN] um"
  }
}

set ram_top [$core yMin]
foreach inst $others {
  set box [$inst getBBox]
  set ram_top [expr { max($ram_top, [$box yMax]) }]
  if { [$box xMin] != [$core xMin] } {
    fail "[$inst getName] is not against the west edge"
  }
  if { $row_bottom ne "" && [$box yMax] > $row_bottom } {
    fail "[$inst getName] is not in the south band"
  }
  if { [$inst getOrient] ni {R0 MY} } {
    fail "[$inst getName] is turned [$inst getOrient], planned upright"
  }
  if { [pin_side $inst] ne "east" } {
    fail "[$inst getName] has its pins [pin_side $inst], planned east"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------------

set taps [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}
set untapped 0
foreach row [$block getRows] {
  set area [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$area xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$area xMax] &&
         [$area yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$area yMax] } {
      fail "row [$row getName] comes within the [um $halo] um keep-out of [$inst getName]"
    }
  }
  set tapped 0
  if { [dict exists $taps [$area yMin]] } {
    foreach x [dict get $taps [$area yMin]] {
      if { $x >= [$area xMin] && $x < [$area xMax] } {
        set tapped 1
        break
      }
    }
  }
  if { !$tapped } {
    incr untapped
  }
}
if { $untapped } {
  fail "$untapped rows have no tap cell"
}

# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer [setting MAX_ROUTING_LAYER]]
if { [setting MAX_ROUTING_LAYER] ne "M7" || [setting MIN_ROUTING_LAYER] ni {M1 M2} } {
  fail "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], planned M1 to M7"
}
set centre [expr { ([$core xMin] + [$core xMax]) / 2 }]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { [string match s_axis_* $name] } {
    set planned west
  } elseif { [string match pix_* $name] } {
    set planned east
  } else {
    set planned south
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    fail "$name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel] } {
        fail "$name is on [[$box getTechLayer] getName], above [$top_layer getName]"
      }
      if { [$box xMin] == [$die xMin] } {
        set side west
      } elseif { [$box xMax] == [$die xMax] } {
        set side east
      } elseif { [$box yMin] == [$die yMin] } {
        set side south
      } elseif { [$box yMax] == [$die yMax] } {
        set side north
      } else {
        set side inside
      }
      if { $side ne $planned } {
        fail "$name is on the $side side, planned $planned"
      }
      if { $planned eq "west" && [$box yMin] < $ram_top } {
        fail "$name at [um [$box yMin]] um lies beside the context RAM, planned above [um $ram_top] um"
      }
      if { $name eq "clk" && abs(([$box xMin] + [$box xMax]) / 2 - $centre) > $dbu } {
        fail "clk is [um [expr { ([$box xMin] + [$box xMax]) / 2 - $centre }]] um from the centre line"
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel] } {
      fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Flops that must stay plain: those driving a generated clock's source through
# buffers and inverters, and both stages of every synchronizer.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set plain [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_property $source is_port] } {
      continue
    }
    set inst [[sta::sta_to_db_pin $source] getInst]
    for { set depth 0 } { $depth < 4 && $inst ne "NULL" } { incr depth } {
      if { [[$inst getMaster] isSequential] } {
        dict set plain [$inst getName] divider
        break
      }
      set input "NULL"
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
          set input [$iterm getNet]
        }
      }
      set inst [expr { $input eq "NULL" ? "NULL" : [driver_of $input] }]
    }
  }
}
foreach inst [$block getInsts] {
  if { [regexp {\.stage[12]\$} [$inst getName]] } {
    dict set plain [$inst getName] synchronizer
  }
}
if { [llength [lsearch -all [dict values $plain] divider]] != 2 } {
  fail "found [llength [lsearch -all [dict values $plain] divider]] divider flops, expected 2"
}

set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] } {
    continue
  }
  set name [$inst getName]
  set is_scan [string match SDFH* [$master getName]]
  if { [dict exists $plain $name] } {
    if { $is_scan } {
      fail "[dict get $plain $name] flop $name is a scan flop"
    }
  } elseif { !$is_scan } {
    fail "flop $name ([$master getName]) is not a scan flop"
  } else {
    dict set scan_flops $name 0
  }
}

# Next scan input or scan output behind a net, through buffers and inverters
proc next_stage { net } {
  for { set depth 0 } { $depth < 6 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        return [list port [$bterm getName]]
      }
    }
    set through "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [[$iterm getMTerm] getName] eq "SI" } {
        return [list flop [$iterm getInst]]
      }
      set master [[$iterm getInst] getMaster]
      if { [regexp {^(BUF|INV|HB)} [$master getName]] } {
        foreach out [[$iterm getInst] getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            set through [$out getNet]
          }
        }
      }
    }
    if { $through eq "NULL" } {
      return {}
    }
    set net $through
  }
  return {}
}

proc clock_tree { inst } {
  set names {}
  foreach clock [get_property [sta::find_pin "[$inst getName]/CLK"] clocks] {
    lappend names [get_name $clock]
  }
  return [join [lsort $names] +]
}

set chains [setting SCAN_CHAINS]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if { $scan_in eq "NULL" } {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set stage [next_stage [$scan_in getNet]]
  set length 0
  set trees {}
  set last ""
  while { [lindex $stage 0] eq "flop" } {
    set inst [lindex $stage 1]
    set name [$inst getName]
    if { ![dict exists $scan_flops $name] } {
      fail "chain $chain passes $name, which is not a scan flop"
      break
    }
    if { [dict get $scan_flops $name] } {
      fail "chain $chain passes $name a second time"
      break
    }
    dict set scan_flops $name 1
    lappend trees [clock_tree $inst]
    incr length
    set last $name
    set stage [next_stage [[$inst findITerm QN] getNet]]
  }
  set trees [lsort -unique $trees]
  if { $stage ne [list port "scan_out\[$chain\]"] } {
    fail "chain $chain from scan_in\[$chain\] ends at [expr { $stage eq {} ? "no scan input" : $stage }] after $length flops"
  }
  if { [llength $trees] != 1 || $trees eq "" } {
    fail "chain $chain crosses clock trees: $trees"
  }
  note [format "chain %d: %5d flops on %s, last %s" $chain $length $trees $last]
}
set unchained 0
dict for {name seen} $scan_flops {
  if { !$seen } {
    incr unchained
  }
}
if { $unchained } {
  fail "$unchained scan flops are in no chain"
}

if { $failures } {
  puts "check_floorplan: $failures findings in [repository_path $::env(ODB)]"
  exit 1
}
puts "check_floorplan: clean, [repository_path $::env(ODB)]"
