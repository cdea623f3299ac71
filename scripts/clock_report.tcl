# ============================================================================
# clock_report.tcl : clock insertion, skew, crossing alignment and slew
# ============================================================================

# Run once for each mode and corner, with ODB, SDC, CORNER (SS, TT or FF)
# and LIBS (that corner's Liberty files) in the environment, and SPEF once
# the layout is extracted. Only one corner is loaded, because with several a
# generated clock's latency mixes them. Figures come from per-pin arrivals,
# because report_clock_latency and report_clock_skew count a divided clock's
# source latency twice.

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

# Findings are listed after the tables
set findings {}
proc fail { message } {
  global findings
  lappend findings $message
}

foreach name {ODB SDC CORNER LIBS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL: $name is not set"
    puts "clock_report: FAIL, missing input"
    exit 1
  }
}
set corner $::env(CORNER)
set spef [expr { [info exists ::env(SPEF)] ? $::env(SPEF) : "" }]
foreach file [concat $::env(ODB) $::env(SDC) $::env(LIBS) $spef] {
  if { ![file readable $file] } {
    puts "FAIL: [repository_path $file] cannot be read"
    puts "clock_report: FAIL, missing input"
    exit 1
  }
}

# A kit library of another corner would mix corners in this session. Each
# kit library must carry the corner in its name and state the corner's
# nominal voltage and temperature in its header. The macro models are
# typical-only and serve every corner.
set corner_conditions [dict create SS {0.63 100} TT {0.7 25} FF {0.77 0}]
if { ![dict exists $corner_conditions $corner] } {
  puts "FAIL: corner $corner is none of [join [dict keys $corner_conditions] {, }]"
  puts "clock_report: FAIL, unknown corner"
  exit 1
}

proc library_conditions { file } {
  set stream [open $file]
  if { [string match *.gz $file] } {
    zlib push gunzip $stream
  }
  set voltage ""
  set temperature ""
  while { [gets $stream line] >= 0 && ($voltage eq "" || $temperature eq "") } {
    if { [regexp {^\s*cell\s*\(} $line] } {
      break
    }
    regexp {^\s*nom_voltage\s*:\s*([-0-9.]+)} $line -> voltage
    regexp {^\s*nom_temperature\s*:\s*([-0-9.]+)} $line -> temperature
  }
  close $stream
  return [list $voltage $temperature]
}

lassign [dict get $corner_conditions $corner] corner_voltage corner_temperature
set kit_libraries 0
foreach lib $::env(LIBS) {
  set name [file tail $lib]
  if { ![string match asap7sc7p5t_* $name] } {
    continue
  }
  incr kit_libraries
  lassign [library_conditions $lib] voltage temperature
  if { ![string match *_${corner}_* $name] } {
    puts "FAIL: $name is not a $corner library"
  } elseif { ![string is double -strict $voltage] || ![string is double -strict $temperature] } {
    puts "FAIL: $name states no nominal voltage and temperature"
  } elseif { abs($voltage - $corner_voltage) > 1e-6 || abs($temperature - $corner_temperature) > 1e-6 } {
    puts "FAIL: $name is characterized at $voltage V, $temperature C, not at $corner ($corner_voltage V, $corner_temperature C)"
  } else {
    continue
  }
  puts "clock_report: FAIL, mixed corners"
  exit 1
}
if { $kit_libraries == 0 } {
  puts "FAIL: LIBS holds no ASAP7 library of corner $corner"
  puts "clock_report: FAIL, missing input"
  exit 1
}

suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set mode [file rootname [file tail $::env(SDC)]]

# ============================================================================
# Clock structure
# ============================================================================

# One cell by name pattern, or an error
proc clock_cell { pattern } {
  set cells [get_cells -hierarchical -quiet $pattern]
  if { [llength $cells] != 1 } {
    puts "FAIL: clock cell $pattern: [llength $cells] matches, expected exactly one"
    puts "clock_report: FAIL, clock structure not found"
    exit 1
  }
  return $cells
}

set trees {clk clk_h clk_q}
set muxes [dict create]
foreach tree $trees {
  dict set muxes $tree [clock_cell *u_${tree}_mux?u_cell]
}

set sink_pins [dict create]
set register_cells [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [get_full_name $pin] 1
  dict set register_cells [get_full_name [get_cells -of_objects $pin]] 1
}

proc output_pins { cell } {
  return [get_pins -quiet -of_objects $cell -filter "direction == output"]
}

# Net of a driver pin, or none for an open output such as a tree's dummy load
proc driven_net { pin } {
  if { [[sta::sta_to_db_pin $pin] getNet] eq "NULL" } {
    return {}
  }
  return [get_nets -of_objects $pin]
}

# Pins of the network below a set of nets, down to register and macro clock
# pins. Loads on cells in stop are recorded and not passed, and registers in
# through are passed like buffers.
proc walk_network { nets { stop {} } { through {} } } {
  global sink_pins register_cells
  set sinks {}
  set nodes {}
  set seen [dict create]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if { [dict exists $seen $name] } {
        continue
      }
      dict set seen $name 1
      lappend nodes $load
      set cell [get_cells -of_objects $load]
      set cell_name [get_full_name $cell]
      if { $cell_name in $stop } {
        continue
      }
      if { [dict exists $sink_pins $name] && $cell_name ni $through } {
        lappend sinks $load
        continue
      }
      if { [dict exists $register_cells $cell_name] && $cell_name ni $through } {
        fail "a clock net reaches $name, which is no clock pin"
        continue
      }
      foreach output [output_pins $cell] {
        lappend nodes $output
        lappend nets {*}[driven_net $output]
      }
    }
  }
  return [list $sinks $nodes]
}

# A tree is built once no clock mux drives a register or macro directly
set tree_built 1
dict for {tree mux} $muxes {
  foreach net [driven_net [output_pins $mux]] {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if { [dict exists $sink_pins [get_full_name $load]] } {
        set tree_built 0
      }
    }
  }
}
set ::clock_tree_built $tree_built

# ============================================================================
# Parasitics and constraints
# ============================================================================

# A SPEF names its own hierarchy divider, which the names must be read with
proc load_parasitics { } {
  global spef
  if { $spef ne "" } {
    set divider /
    set stream [open $spef]
    while { [gets $stream line] >= 0 } {
      if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match *NAME_MAP* $line] } {
        break
      }
    }
    close $stream
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
  } else {
    estimate_parasitics -placement
  }
}

if { $spef eq "" } {
  source [file join [file dirname [info script]] .. flow rc.tcl]
}

# The SDC reads clock arrivals for its port delays, so parasitics go first.
# Its set_load then needs the parasitics read again.
load_parasitics
read_sdc $::env(SDC)
load_parasitics
set_propagated_clock [all_clocks]

set shift [expr { [llength [get_clocks -quiet scan_clk]] > 0 && [llength [get_clocks -quiet clk_h]] == 0 }]

# OpenSTA disables the clock gates' CLK to GCLK arc when SE is held at 1, so
# in shift mode the gated registers would get no clock arrival. The case
# analysis on scan_en is taken off here, which changes no clock path.
if { $shift } {
  unset_case_analysis [get_ports scan_en]
}

puts [format "clock_report: mode %s, corner %s, %s" $mode $corner [repository_path $::env(ODB)]]
puts [format "clock_report: parasitics %s, clock tree %s" \
  [expr { $spef ne "" ? [repository_path $spef] : "estimated from placement" }] [expr { $tree_built ? "built" : "not built" }]]
if { !$tree_built } {
  fail "no clock tree in [repository_path $::env(ODB)]: the clock muxes drive registers directly"
}

# ============================================================================
# Sinks and arrivals
# ============================================================================

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    return ""
  }
  return $value
}

proc clock_names { pin } {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort $names]
}

proc is_macro { cell } {
  return [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
}

# Sinks by clock pin name, with tree, late arrival and macro flag, and each
# register's or macro's clock pin by instance name
set sinks [dict create]
set owner [dict create]
set on_tree [dict create]
set tree_nodes [dict create]
foreach tree $trees {
  set root [output_pins [dict get $muxes $tree]]
  lassign [walk_network [driven_net $root]] tree_sinks nodes
  dict set tree_nodes $tree [concat [list $root] $nodes]
  set expected [expr { $shift ? "scan_clk" : $tree }]
  set unclocked 0
  foreach pin $tree_sinks {
    set name [get_full_name $pin]
    dict set on_tree $name $tree
    set late [arrival $pin]
    set clocks [clock_names $pin]
    if { $clocks ne $expected || $late eq "" } {
      incr unclocked
      if { $unclocked <= 10 } {
        fail "sink $name of tree $tree has [expr { $late eq "" ? "no arrival" : "clocks {$clocks}" }], expected $expected"
      }
      continue
    }
    set cell [get_cells -of_objects $pin]
    dict set sinks $name [list $tree $late [is_macro $cell]]
    dict set owner [get_full_name $cell] $name
  }
  if { $unclocked > 10 } {
    fail "[expr { $unclocked - 10 }] more sinks of tree $tree have no arrival of $expected"
  }
}

# The clk port reaches the clock muxes and, ahead of them, the divider flops
set mux_names {}
dict for {tree mux} $muxes {
  lappend mux_names [get_full_name $mux]
}
proc port_nets { port } {
  return [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
}
lassign [walk_network [port_nets clk] $mux_names] dividers nodes
set divider_names [lmap pin $dividers { get_full_name [get_cells -of_objects $pin] }]
if { [llength $dividers] != 2 } {
  fail "the clk port reaches [llength $dividers] registers ahead of the clock muxes, expected the two divider flops"
}

# Every other register and macro is a sink of one tree
foreach pin $dividers {
  dict set on_tree [get_full_name $pin] divider
}
set stray 0
dict for {name flag} $sink_pins {
  if { ![dict exists $on_tree $name] } {
    incr stray
    if { $stray <= 10 } {
      fail "clock pin $name is on none of the clock trees"
    }
  }
}
if { $stray > 10 } {
  fail "[expr { $stray - 10 }] more clock pins are on none of the clock trees"
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

set insertion_limit [dict create clk 350 clk_h 420 clk_q 420]
set skew_limit 80

puts ""
puts "Insertion delay and skew, late arrivals from the clock port (ps)"
puts [format "%-6s %-9s %6s %6s %10s %10s %6s %8s %6s  %s" \
  tree clock sinks macros "insert min" "insert max" limit skew limit result]

set statistics [dict create]
foreach tree $trees {
  set values {}
  set macros 0
  set first ""
  set last ""
  dict for {name record} $sinks {
    lassign $record sink_tree late macro
    if { $sink_tree ne $tree } {
      continue
    }
    lappend values $late
    incr macros $macro
    if { $first eq "" || $late < [lindex $first 1] } {
      set first [list $name $late]
    }
    if { $last eq "" || $late > [lindex $last 1] } {
      set last [list $name $late]
    }
  }
  if { [llength $values] == 0 } {
    fail "tree $tree has no clocked sinks"
    continue
  }
  set low [lindex $first 1]
  set high [lindex $last 1]
  set skew [expr { $high - $low }]
  dict set statistics $tree [list $low $high $skew $first $last]
  set limit [expr { $shift ? "-" : [dict get $insertion_limit $tree] }]
  set result pass
  if { $limit ne "-" && $high > $limit } {
    set result fail
    fail [format "%s insertion %.1f ps at %s is over %d ps" $tree $high [lindex $last 0] $limit]
  }
  if { $skew > $skew_limit } {
    set result fail
    fail [format "%s skew %.1f ps (%s at %.1f, %s at %.1f) is over %d ps" $tree $skew \
      [lindex $first 0] $low [lindex $last 0] $high $skew_limit]
  }
  puts [format "%-6s %-9s %6d %6d %10.1f %10.1f %6s %8.1f %6d  %s" \
    $tree [expr { $shift ? "scan_clk" : $tree }] [llength $values] $macros $low $high $limit $skew $skew_limit $result]
}

puts ""
puts "Earliest and latest sink of each tree"
dict for {tree values} $statistics {
  lassign $values low high skew first last
  puts [format "%-6s earliest %8.1f  %s" $tree [lindex $first 1] [lindex $first 0]]
  puts [format "%-6s latest   %8.1f  %s" $tree [lindex $last 1] [lindex $last 0]]
}

# Macro clock pins against the mean of their tree's registers
puts ""
puts "Macro clock pins (ps)"
puts [format "%-40s %-6s %8s %14s" pin tree arrival "vs reg mean"]
foreach tree $trees {
  set sum 0.0
  set count 0
  dict for {name record} $sinks {
    lassign $record sink_tree late macro
    if { $sink_tree eq $tree && !$macro } {
      set sum [expr { $sum + $late }]
      incr count
    }
  }
  dict for {name record} $sinks {
    lassign $record sink_tree late macro
    if { $sink_tree eq $tree && $macro } {
      puts [format "%-40s %-6s %8.1f %+14.1f" $name $tree $late [expr { $late - $sum / max($count, 1) }]]
    }
  }
}

if { [llength $dividers] } {
  puts ""
  puts "Divider flops, clk arrival (ps)"
  foreach pin [lsort -unique $dividers] {
    puts [format "%-40s %8.1f" [get_full_name $pin] [arrival $pin]]
  }
}

# ============================================================================
# Edge alignment at crossing registers
# ============================================================================

# For every register pair on a path between two of the clocks, the divided
# clock's arrival at its register less the arrival of the coincident edge of
# the faster clock at the other register. All three clocks rise at time 0.
set alignment_limit 80

puts ""
if { $shift } {
  puts "Crossing alignment: scan_clk alone in mode $mode, no crossings"
} else {
  puts "Crossing alignment, divided clock's register less the faster clock's (ps)"
  puts [format "%-6s %-7s %9s %9s %10s %10s %6s  %s" launch capture endpoints pairs "offset min" "offset max" limit result]
  set rank [dict create clk 0 clk_h 1 clk_q 2]
  foreach {from to} {clk clk_h clk_h clk clk clk_q clk_q clk clk_h clk_q clk_q clk_h} {
    set pairs [dict create]
    set endpoints 0
    set ports 0
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set end_pin [get_property $path endpoint]
      set end_cells [get_cells -quiet -of_objects $end_pin]
      if { [llength $end_cells] == 0 || ![dict exists $owner [get_full_name $end_cells]] } {
        incr ports
        continue
      }
      incr endpoints
      set end_clock_pin [dict get $owner [get_full_name $end_cells]]
      set end_late [lindex [dict get $sinks $end_clock_pin] 1]
      foreach start [get_fanin -to $end_pin -flat -startpoints_only] {
        set start_name [get_full_name $start]
        if { ![dict exists $sinks $start_name] || [lindex [dict get $sinks $start_name] 0] ne $from } {
          continue
        }
        set start_late [lindex [dict get $sinks $start_name] 1]
        if { [dict get $rank $from] > [dict get $rank $to] } {
          set offset [expr { $start_late - $end_late }]
        } else {
          set offset [expr { $end_late - $start_late }]
        }
        dict set pairs "$start_name $end_clock_pin" $offset
      }
    }
    if { [dict size $pairs] == 0 } {
      fail "no register pair on a path from $from to $to"
      puts [format "%-6s %-7s %9d %9d %10s %10s %6d  %s" $from $to $endpoints 0 - - $alignment_limit fail]
      continue
    }
    set low ""
    set high ""
    dict for {pair offset} $pairs {
      if { $low eq "" || $offset < [lindex $low 1] } {
        set low [list $pair $offset]
      }
      if { $high eq "" || $offset > [lindex $high 1] } {
        set high [list $pair $offset]
      }
    }
    set result pass
    foreach extreme [lsort -unique [list $low $high]] {
      lassign $extreme pair offset
      if { abs($offset) > $alignment_limit } {
        set result fail
        fail [format "%s to %s offset %+.1f ps between %s and %s is over %d ps" $from $to $offset \
          {*}$pair $alignment_limit]
      }
    }
    puts [format "%-6s %-7s %9d %9d %+10.1f %+10.1f %6d  %s" $from $to $endpoints [dict size $pairs] \
      [lindex $low 1] [lindex $high 1] $alignment_limit $result]
    if { $ports } {
      puts "note: $from to $to also ends at $ports clock gate enables or ports, which are left out"
    }
  }
}

# ============================================================================
# Clock-path slew
# ============================================================================

# The root network runs from the clock port, through the divider in mode
# func, to the clock muxes' inputs.
set port [expr { $shift ? "scan_clk" : "clk" }]
lassign [walk_network [port_nets $port] $mux_names [expr { $shift ? {} : $divider_names }]] root_sinks nodes
dict set tree_nodes root [concat [list [get_ports $port]] $nodes]

# The constraints as read tell whether a clock-path limit is set
set written [file join [expr { [info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp" }] clock_report_[pid].sdc]
write_sdc $written
set stream [open $written]
set slew_limit ""
foreach line [split [read $stream] "\n"] {
  if { [regexp {^set_max_transition\s.*-clock_path\s.*?([0-9.]+)\s+\[get_clocks} $line -> value] } {
    set slew_limit [expr { $slew_limit eq "" ? $value : min($slew_limit, $value) }]
  }
}
close $stream
file delete $written

puts ""
if { $slew_limit eq "" } {
  puts "Clock-path slew (ps): the constraints of mode $mode set no clock-path max transition, so none is checked"
} else {
  puts [format "Clock-path slew (ps) against the constraints' clock-path max transition of %.1f ps" $slew_limit]
}
puts [format "%-6s %6s %8s %6s  %s" tree pins worst over pin]
foreach tree [concat root $trees] {
  set worst ""
  set over 0
  set count 0
  foreach pin [lsort -unique [dict get $tree_nodes $tree]] {
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] } {
      continue
    }
    incr count
    if { $worst eq "" || $slew > [lindex $worst 1] } {
      set worst [list [get_full_name $pin] $slew]
    }
    if { $slew_limit ne "" && $slew > $slew_limit } {
      incr over
      if { $over <= 10 } {
        fail [format "clock-path slew %.1f ps at %s is over %.1f ps" $slew [get_full_name $pin] $slew_limit]
      }
    }
  }
  if { $over > 10 } {
    fail "[expr { $over - 10 }] more pins of $tree are over the clock-path slew limit"
  }
  if { $worst ne "" } {
    puts [format "%-6s %6d %8.1f %6s  %s" $tree $count [lindex $worst 1] \
      [expr { $slew_limit eq "" ? "-" : $over }] [lindex $worst 0]]
  }
}

# ============================================================================
# Verdict
# ============================================================================

puts ""
foreach message $findings {
  puts "FAIL: $message"
}
if { [llength $findings] } {
  puts "clock_report: FAIL, mode $mode, corner $corner, [llength $findings] [expr { [llength $findings] == 1 ? "finding" : "findings" }]"
  exit 1
}
puts "clock_report: PASS, mode $mode, corner $corner"
