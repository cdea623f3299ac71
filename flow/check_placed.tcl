# ============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed database
# ============================================================================

# Run by make check-placed, once for each mode's SDC, with ODB, SDC and LIBS
# in the environment. Any finding fails the run.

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

foreach name {ODB SDC LIBS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(ODB) $::env(SDC) $::env(LIBS)] {
  if { ![file readable $file] } {
    puts "FAIL: [repository_path $file] cannot be read"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning while the SDC is read is a finding, in particular an object
# that matches nothing.
utl::redirectStringBegin
set status [catch { read_sdc $::env(SDC) } message]
set text [utl::redirectStringEnd]
if { $status } {
  fail "reading [repository_path $::env(SDC)]: $message"
}
foreach line [split $text "\n"] {
  if { [regexp {(WARNING|ERROR) (STA-[0-9]+)} $line] } {
    fail "[repository_path $::env(SDC)]: $line"
  }
}

# Findings of one check_setup flag, one name a line. The first line must
# give the count, so that a change in the report format fails the run.
proc setup_findings { flag } {
  utl::redirectStringBegin
  check_setup -verbose $flag
  set lines [split [string trim [utl::redirectStringEnd]] "\n"]
  if { [llength $lines] == 0 } {
    return {}
  }
  if { ![regexp {^Warning: There (?:is|are) ([0-9]+) } [lindex $lines 0] -> count] } {
    fail "check_setup $flag: unparsed line '[lindex $lines 0]'"
    return {}
  }
  if { $flag in {-loops -generated_clocks} } {
    return $lines
  }
  set names [lmap line [lrange $lines 1 end] { string trim $line }]
  if { [llength $names] != $count } {
    fail "check_setup $flag: $count findings announced, [llength $names] listed"
  }
  return $names
}

proc fail_list { message names } {
  foreach name [lrange $names 0 19] {
    fail "$message with [repository_path $::env(SDC)]: $name"
  }
  if { [llength $names] > 20 } {
    fail "$message with [repository_path $::env(SDC)]: [expr { [llength $names] - 20 }] more"
  }
}

proc pin_or_port { name } {
  set object [get_pins -quiet $name]
  if { $object eq "" } {
    set object [get_ports -quiet $name]
  }
  return $object
}

# A pin that a timing check or an output port ends at
proc timing_endpoint { pin } {
  if { [$pin is_top_level_port] } {
    return [expr { [get_property $pin direction] ne "input" }]
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while { [$edges has_next] } {
      if { [[$edges next] role] in {setup recovery} } {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# Every path from or to the port is bounded by a set_max_delay. An
# unconstrained path may also stop short of any endpoint, where case analysis
# disables the arcs beyond (scan_clk at the clock muxes in mode func).
proc port_bounded { port direction } {
  set ends [find_timing_paths -$direction $port -path_delay max -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    if { ![$end is_path_delay] && [timing_endpoint [$end pin]] } {
      return 0
    }
  }
  return 1
}

# Every start of the pin is a port, and a set_max_delay bounds the worst path
# from each of them (reset synchronizers, and the scan inputs in mode func)
proc endpoint_bounded { pin } {
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if { [llength $starts] == 0 } {
    return 0
  }
  foreach start $starts {
    if { ![$start is_top_level_port] } {
      return 0
    }
    set ends [find_timing_paths -from $start -to $pin -path_delay max -group_path_count 1]
    if { [llength $ends] == 0 || ![[lindex $ends 0] is_path_delay] } {
      return 0
    }
  }
  return 1
}

proc fed_from_port_alone { pin port } {
  set starts [get_fanin -to $pin -startpoints_only -flat]
  return [expr { [llength $starts] == 1 && [get_full_name [lindex $starts 0]] eq $port }]
}

# Edges of a register clock pin that launch its outputs
proc launch_edges { vertex } {
  set found {}
  set edges [$vertex out_edge_iterator]
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] in {"Reg Clk to Q" "Latch En to Q"} } {
      foreach arc [$edge timing_arcs] {
        lappend found [$arc from_edge_name]
      }
    }
  }
  $edges finish
  return [lsort -unique $found]
}

# Clocks whose launching edge the search brings to a register clock pin.
# check_setup reads the clock network instead, which this OpenSTA finds
# without case analysis, and without regard to the edge: an ICG held open by
# its enable passes the falling edge of scan_clk alone.
proc search_clocks { pin } {
  set clocks {}
  foreach vertex [$pin vertices] {
    set edges [launch_edges $vertex]
    if { [llength $edges] == 0 } {
      set edges {rise fall}
    }
    foreach edge $edges {
      set paths [$vertex path_iterator $edge max]
      while { [$paths has_next] } {
        set tag [[$paths next] tag]
        if { [regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (prop|ideal)\)} $tag -> clock] } {
          lappend clocks $clock
        }
      }
      $paths finish
    }
  }
  return [lsort -unique $clocks]
}

# First cell on the clock path of a register pin that is not a buffer, an
# inverter or a clock gate
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return "NULL"
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "NULL" } {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$driver findITerm CLK]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set iterm [$driver findITerm A]
    } else {
      return $driver
    }
  }
  return "NULL"
}

# ----------------------------------------------------------------------------
# Ports, generated clocks and loops
# ----------------------------------------------------------------------------

foreach {flag direction} {-no_input_delay from -no_output_delay to} {
  set left {}
  set bounded 0
  foreach name [setup_findings $flag] {
    set port [get_ports -quiet $name]
    if { $port eq "" } {
      fail "check_setup $flag: unparsed name '$name'"
    } elseif { [port_bounded $port $direction] } {
      incr bounded
    } else {
      lappend left $name
    }
  }
  puts "note: check_setup $flag with [repository_path $::env(SDC)]: $bounded ports bounded by set_max_delay\
alone or reaching no endpoint"
  if { [llength $left] } {
    fail_list "port without a delay or a bound ($flag)" $left
  }
}

foreach flag {-generated_clocks -loops} {
  set lines [setup_findings $flag]
  if { [llength $lines] } {
    fail "check_setup $flag with [repository_path $::env(SDC)]:"
    foreach line [lrange $lines 0 20] {
      puts "  $line"
    }
  }
}

# ----------------------------------------------------------------------------
# Clock gates in mode shift
# ----------------------------------------------------------------------------

# OpenSTA passes no clock edge through an ICG whose SE or ENA is held at 1,
# so under the case scan_en = 1 of mode shift every register behind an engine
# clock gate would be unclocked. As in the shift stage of the flow, the case
# is lifted here, after the port checks, and the SE pins that scan_en alone
# then feeds are the only endpoints that this adds. Mode shift is the one
# that defines scan_clk.
set shift_mode [expr { [get_clocks -quiet scan_clk] ne "" }]
if { $shift_mode } {
  unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set bounded 0
set scan_enables 0
set left {}
foreach name [setup_findings -unconstrained_endpoints] {
  set pin [pin_or_port $name]
  if { $pin eq "" } {
    fail "check_setup -unconstrained_endpoints: unparsed name '$name'"
  } elseif { $shift_mode && [string match */SE $name] && [fed_from_port_alone $pin scan_en] } {
    incr scan_enables
  } elseif { [endpoint_bounded $pin] } {
    incr bounded
  } else {
    lappend left $name
  }
}
puts "note: check_setup -unconstrained_endpoints with [repository_path $::env(SDC)]: $bounded bounded by set_max_delay\
from a port alone, $scan_enables SE pins fed from scan_en alone"
if { [llength $left] } {
  fail_list "unconstrained endpoint" $left
}

# ----------------------------------------------------------------------------
# Register clocks
# ----------------------------------------------------------------------------

set lines [setup_findings -no_clock]
if { [llength $lines] } {
  fail_list "register on no clock network" $lines
}

# The search must carry exactly one clock to every register
sta::worst_slack_cmd max
set unclocked {}
set multiple {}
set registers [all_registers -clock_pins]
foreach pin $registers {
  set clocks [search_clocks $pin]
  if { [llength $clocks] == 0 } {
    lappend unclocked [get_full_name $pin]
  } elseif { [llength $clocks] > 1 } {
    lappend multiple "[get_full_name $pin] ([join $clocks {, }])"
  }
}
puts "note: [llength $registers] register clock pins, [llength $unclocked] unclocked,\
[llength $multiple] with more than one clock in the search"
if { [llength $registers] == 0 } {
  fail "no registers found"
}
if { [llength $unclocked] } {
  fail_list "unclocked register" $unclocked
}
if { [llength $multiple] } {
  fail_list "register with more than one clock" $multiple
}

# The clock network of this OpenSTA passes clk through the functional input
# (B1) of the clk_core mux although test_mode holds its select (B2) at 0 and
# the search disables that arc, so check_setup gives every register on the
# clk_core tree both clocks in mode shift. A register passes as one of those
# when its clock path starts at that mux, B2 is 0 and the search carries
# scan_clk alone.
set network_clocks [dict create]
foreach clock [all_clocks] {
  foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
    dict lappend network_clocks [get_full_name $pin] [get_name $clock]
  }
}
set clock_mux [$block findInst u_clocks.u_clk_mux.u_cell]
set mux_held [expr { $clock_mux ne "NULL" &&
  [sta::pin_sim_logic_value [get_pins u_clocks.u_clk_mux.u_cell/B2]] eq "0" }]
set accepted 0
set left {}
foreach name [setup_findings -multiple_clock] {
  set pin [get_pins -quiet $name]
  if { $pin eq "" || ![dict exists $network_clocks $name] } {
    fail "check_setup -multiple_clock: unparsed name '$name'"
    continue
  }
  set clocks [lsort [dict get $network_clocks $name]]
  if { $shift_mode && $mux_held && $clocks eq {clk scan_clk} &&
       [search_clocks $pin] eq "scan_clk" &&
       [clock_root [sta::sta_to_db_pin $pin]] eq $clock_mux } {
    incr accepted
  } else {
    lappend left "$name ([join $clocks {, }])"
  }
}
puts "note: check_setup -multiple_clock with [repository_path $::env(SDC)]: $accepted clk_core registers with clk\
held off at the clock mux"
if { [llength $left] } {
  fail_list "register with an unexpected second clock" $left
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set tech [[ord::get_db] getTech]
set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
set macros [macro_insts]
if { [llength $macros] == 0 } {
  fail "no macros found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    fail "$name at ($x, $y) is off the manufacturing grid"
  }
  if { [$inst getOrient] ni {R0 R180 MX MY} } {
    fail "$name is turned [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}

# No standard cell row may run under a macro
foreach row [$block getRows] {
  set area [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$area xMin] < [$box xMax] && [$box xMin] < [$area xMax] &&
         [$area yMin] < [$box yMax] && [$box yMin] < [$area yMax] } {
      fail "row [$row getName] runs under [$inst getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      incr open_pins
      if { $open_pins <= 20 } {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $open_pins > 20 } {
  fail "[expr { $open_pins - 20 }] more supply pins are not connected"
}

# Before legalization cells sit between rows, so only fixed instances (macros
# and taps) are held to the grid unless LEGAL is set.
set scope -floorplanning
if { [info exists ::env(LEGAL)] && $::env(LEGAL) } {
  set scope {}
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  if { [catch { check_power_grid -net [$net getName] {*}$scope } message] } {
    fail "check_power_grid -net [$net getName]: $message"
  }
}

if { $failures } {
  puts "check_placed: $failures findings in [repository_path $::env(ODB)] with [repository_path $::env(SDC)]"
  exit 1
}
puts "check_placed: clean, [repository_path $::env(ODB)] with [repository_path $::env(SDC)]"
