# ============================================================================
# check_placed.tcl : constraints, macros and supplies of a placed database
# ============================================================================

# Run by make check-placed, once for each mode's SDC, with ODB, SDC and LIBS
# in the environment. Any finding fails the run.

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
    puts "FAIL: $file cannot be read"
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
  fail "reading $::env(SDC): $message"
}
foreach line [split $text "\n"] {
  if { [regexp {(WARNING|ERROR) (STA-[0-9]+)} $line] } {
    fail "$::env(SDC): $line"
  }
}

# Unconstrained endpoints, unclocked registers, bad generated clocks and
# combinational loops fail. Registers that see more than one clock are only
# counted, because the clock muxes let scan_clk reach every tree.
#
# Two kinds of endpoint that check_setup lists are bounded all the same and
# are only counted: those that a set_max_delay alone bounds (asynchronous
# inputs and scan ports), and registers behind an ICG whose SE or ENA is held
# at 1, which OpenSTA leaves unclocked although the gate passes the clock, or
# fed only from such registers.

# ICG on the clock path of a register, through buffers and inverters
proc clock_gate_of { inst } {
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $iterm ne "NULL" && $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return $driver
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

proc gate_held_open { gate } {
  foreach pin {SE ENA} {
    if { [sta::pin_sim_logic_value [get_pins "[$gate getName]/$pin"]] eq "1" } {
      return 1
    }
  }
  return 0
}

proc held_open_register { inst } {
  set gate [clock_gate_of $inst]
  return [expr { $gate ne "" && [gate_held_open $gate] }]
}

# Every path into the pin starts at such a register, as at the scan input
# behind the last gated flop of a chain segment
proc fed_by_held_open_registers { pin } {
  set starts [get_fanin -to $pin -startpoints_only -flat]
  if { [llength $starts] == 0 } {
    return 0
  }
  foreach start $starts {
    set start_pin [get_pins -quiet [get_full_name $start]]
    if { $start_pin eq "" || ![held_open_register [[sta::sta_to_db_pin $start_pin] getInst]] } {
      return 0
    }
  }
  return 1
}

proc bounded_by_path_delay { pin } {
  return [expr { [llength [find_timing_paths -to $pin -path_delay max -group_path_count 1]] > 0 }]
}

foreach {flag verdict} {
  -unconstrained_endpoints fail
  -no_clock                fail
  -generated_clocks        fail
  -loops                   fail
  -multiple_clock          note
} {
  utl::redirectStringBegin
  check_setup -verbose $flag
  set lines [split [string trim [utl::redirectStringEnd]] "\n"]
  if { [llength $lines] == 0 } {
    continue
  }
  if { $flag eq "-unconstrained_endpoints" } {
    set bounded 0
    set gated 0
    set left {}
    foreach line [lrange $lines 1 end] {
      set name [string trim $line]
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        lappend left $name
        continue
      }
      if { [held_open_register [[sta::sta_to_db_pin $pin] getInst]] || [fed_by_held_open_registers $pin] } {
        incr gated
      } elseif { [bounded_by_path_delay $pin] } {
        incr bounded
      } else {
        lappend left $name
      }
    }
    puts "note: check_setup $flag with $::env(SDC): $bounded bounded by set_max_delay alone,\
$gated behind or fed from a clock gate held open"
    if { [llength $left] == 0 } {
      continue
    }
    set lines [concat [list "[llength $left] unconstrained endpoints"] $left]
  }
  if { $verdict eq "fail" } {
    fail "check_setup $flag with $::env(SDC):"
    foreach line [lrange $lines 0 20] {
      puts "  [string trim $line]"
    }
  } else {
    puts "note: check_setup $flag with $::env(SDC): [lindex $lines 0]"
  }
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
  puts "check_placed: $failures findings in $::env(ODB) with $::env(SDC)"
  exit 1
}
puts "check_placed: clean, $::env(ODB) with $::env(SDC)"
