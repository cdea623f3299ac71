# ============================================================================
# path_groups.tcl : worst slack of every clock pair
# ============================================================================

# Run once for each mode and corner, with ODB, CORNER (SS or FF) and LIBS
# (that corner's Liberty files) in the environment, SPEF once the layout is
# extracted, and SDC for constraints other than mode func's. Slack is only
# reported here, because sign-off judges it.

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

set sdc [expr { [info exists ::env(SDC)] && $::env(SDC) ne "" ? $::env(SDC) :
  [file join [file dirname [info script]] .. constraints func.sdc] }]
foreach name {ODB CORNER LIBS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL: $name is not set"
    puts "path_groups: FAIL, missing input"
    exit 1
  }
}
set corner $::env(CORNER)
set spef [expr { [info exists ::env(SPEF)] ? $::env(SPEF) : "" }]
foreach file [concat $::env(ODB) $sdc $::env(LIBS) $spef] {
  if { ![file readable $file] } {
    puts "FAIL: [repository_path $file] cannot be read"
    puts "path_groups: FAIL, missing input"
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
  puts "path_groups: FAIL, unknown corner"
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
  puts "path_groups: FAIL, mixed corners"
  exit 1
}
if { $kit_libraries == 0 } {
  puts "FAIL: LIBS holds no ASAP7 library of corner $corner"
  puts "path_groups: FAIL, missing input"
  exit 1
}

suppress_message STA 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# ============================================================================
# Parasitics and constraints
# ============================================================================

# The port delays count from the registers' mean clock arrival once a tree
# is built, which the clock muxes show: before it they drive registers
# directly.
set muxes [get_cells -hierarchical -quiet *u_clk*_mux?u_cell]
if { [llength $muxes] != 3 } {
  puts "FAIL: [llength $muxes] clock muxes found, expected 3"
  puts "path_groups: FAIL, clock structure not found"
  exit 1
}
set ::clock_tree_built 1
foreach mux $muxes {
  foreach output [get_pins -of_objects $mux -filter "direction == output"] {
    if { [[sta::sta_to_db_pin $output] getNet] eq "NULL" } {
      continue
    }
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if { [get_property $load is_register_clock] } {
        set ::clock_tree_built 0
      }
    }
  }
}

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
read_sdc $sdc
load_parasitics
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

set mode [file rootname [file tail $sdc]]
set shift [expr { $mode eq "shift" || ([llength [get_clocks -quiet scan_clk]] && ![llength [get_clocks -quiet clk_h]]) }]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# mode shift every register behind an engine clock gate would be untimed.
# The case on scan_en is lifted, as in the flow's shift stage. The scan
# flops' functional inputs are then timed as well, which adds paths and
# hides none.
set scan_enable [get_ports scan_en]
if { $shift && [sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]] eq "1" } {
  unset_case_analysis $scan_enable
}

puts [format "path_groups: mode %s, corner %s, %s" $mode $corner [repository_path $::env(ODB)]]
puts [format "path_groups: parasitics %s, clock tree %s" \
  [expr { $spef ne "" ? [repository_path $spef] : "estimated from placement" }] \
  [expr { $::clock_tree_built ? "built" : "not built, ideal clocks" }]]

# Mode func needs paths both ways between every two of its clocks. In mode
# shift scan_clk replaces all three, so only its own group must have paths,
# and clk is left on the held divider.
if { $shift } {
  set expected {scan_clk}
} else {
  set expected {clk clk_h clk_q}
}
foreach clock $expected {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    puts "FAIL: clock $clock is not defined by [repository_path $sdc]"
    puts "path_groups: FAIL, clocks missing"
    exit 1
  }
}
set clocks $expected
foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
  if { $clock ni $clocks } {
    lappend clocks $clock
  }
}

set required {}
foreach from $expected {
  foreach to $expected {
    if { $from ne $to || $shift } {
      lappend required "$from $to"
    }
  }
}

# ============================================================================
# Exceptions between the clocks
# ============================================================================

# Every clock of a mode is fully timed against the others, so any false
# path, clock group, multicycle or path delay among them is a finding.

# The constraints as read, one command a line
set written [file join [expr { [info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp" }] path_groups_[pid].sdc]
write_sdc $written
set stream [open $written]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
file delete $written
set commands [split $text "\n"]

proc objects { text } {
  set found {}
  foreach {match kind names} [regexp -all -inline {\[get_(ports|pins|cells|clocks|nets|lib_cells) \{([^\}]*)\}\]} $text] {
    foreach name $names {
      lappend found [list $kind $name]
    }
  }
  return $found
}

# Ports that carry a delay against one of the clocks
set clocked_ports [dict create]
foreach command $commands {
  if { [regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{([^\}]*)\}\]} $command -> direction clock] &&
       $clock in $clocks } {
    foreach object [objects $command] {
      lassign $object kind name
      if { $kind eq "ports" } {
        dict set clocked_ports $name $clock
      }
    }
  }
}

# An exception lies outside the clocks only when one of its ends is made of
# ports that no clock launches or captures.
proc outside_clocks { objects } {
  global clocked_ports
  if { [llength $objects] == 0 } {
    return 0
  }
  foreach object $objects {
    lassign $object kind name
    if { $kind ne "ports" || [dict exists $clocked_ports $name] } {
      return 0
    }
  }
  return 1
}

# Mode func cuts hold to the SI pins of the scan flops, whose SE is held at 0
# there, so SI is never stored (specification 15.2, scan_select_proof). That
# cut, with no -from, -through or setup part, is the one exception allowed
# among the clocks. write_sdc may merge untimed ports into its -to list.
proc scan_input_hold_cut { command ends } {
  global clocked_ports
  if { ![regexp {\s-hold(\s|$)} $command] || [regexp {\s-setup(\s|$)} $command] } {
    return 0
  }
  if { [llength [dict get $ends from]] || [llength [dict get $ends through]] } {
    return 0
  }
  set scan_inputs 0
  foreach object [dict get $ends to] {
    lassign $object kind name
    if { $kind eq "ports" && ![dict exists $clocked_ports $name] } {
      continue
    }
    if { $kind ne "pins" || ![string match */SI $name] } {
      return 0
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 || ![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]] } {
      return 0
    }
    incr scan_inputs
  }
  return $scan_inputs
}

puts ""
puts "Exceptions in the constraints as read"
set exceptions 0
foreach command $commands {
  if { ![regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_clock_groups)\s} $command -> kind] } {
    continue
  }
  incr exceptions
  set summary [string range [regsub -all {\s+} $command " "] 0 150]

  if { $kind eq "set_clock_groups" } {
    set named {}
    foreach object [objects $command] {
      if { [lindex $object 0] eq "clocks" && [lindex $object 1] in $clocks } {
        lappend named [lindex $object 1]
      }
    }
    if { [llength $named] } {
      fail "clock group on [join [lsort -unique $named] {, }]: $summary"
    } else {
      puts "  outside the clocks: $summary"
    }
    continue
  }

  # Objects by the end they name
  set ends [dict create from {} to {} through {}]
  foreach part [regexp -all -inline -- {-(?:rise_|fall_)?(?:from|to|through)\s+(?:[^-]|-[^a-z])*} $command] {
    regexp -- {^-(?:rise_|fall_)?(from|to|through)} $part -> end
    dict lappend ends $end {*}[objects $part]
  }
  set scan_inputs [expr { $shift || $kind ne "set_false_path" ? 0 : [scan_input_hold_cut $command $ends] }]
  if { $scan_inputs } {
    puts "  hold cut to $scan_inputs scan inputs: $summary"
  } elseif { [outside_clocks [dict get $ends from]] || [outside_clocks [dict get $ends to]] } {
    puts "  outside the clocks: $summary"
  } else {
    fail "[string map {set_ {} _ { }} $kind] between the clocks: $summary"
  }
}
if { $exceptions == 0 } {
  puts "  none"
}

# ============================================================================
# Worst slack of every launch and capture pair
# ============================================================================

# A required pair without a constrained path is a finding
proc endpoint_paths { from to side } {
  return [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
            -group_path_count 1000000 -endpoint_path_count 1]
}

puts ""
puts [format "Path groups, mode %s, corner %s, worst slack (ps)" $mode $corner]
set name_width [tcl::mathfunc::max {*}[lmap clock $clocks { string length $clock }]]
set columns "%-[expr { max(6, $name_width) }]s %-[expr { max(7, $name_width) }]s"
puts [format "$columns %10s %9s %10s %9s" launch capture "setup WNS" endpoints "hold WNS" endpoints]
foreach from $clocks {
  foreach to $clocks {
    set row [list $from $to]
    foreach side {max min} {
      set paths [endpoint_paths $from $to $side]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
      }
      if { [llength $paths] == 0 } {
        lappend row - 0
        if { "$from $to" in $required } {
          fail "no constrained [expr { $side eq "max" ? "setup" : "hold" }] path from $from to $to"
        }
      } else {
        lappend row [format %.1f $worst] [llength $paths]
      }
    }
    puts [format "$columns %10s %9d %10s %9d" {*}$row]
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
  puts "path_groups: FAIL, mode $mode, corner $corner, [llength $findings] [expr { [llength $findings] == 1 ? "finding" : "findings" }]"
  exit 1
}
puts "path_groups: PASS, mode $mode, corner $corner"
