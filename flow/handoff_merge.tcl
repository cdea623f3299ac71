# ============================================================================
# handoff_merge.tcl : port arcs merged into a timing model
# ============================================================================

# Run by make handoff with tclsh, once for each corner:
#   tclsh flow/handoff_merge.tcl MODEL ARCS
# MODEL is the Liberty file of write_timing_model, rewritten in place. ARCS
# holds the timing groups of flow/handoff_arcs.tcl. A port named there loses
# the groups that write_timing_model gave it, which for the scan ports are
# arcs against clk from mode func, where they are idle. The clock pin loses
# its clock tree path groups: OpenSTA at the top takes them as latency inside
# the model and moves every check by them (197 ps of hold at FF in run F10's
# views), while the arcs here already hold the latency from the pin.

if { [llength $argv] != 2 } {
  puts "FAIL: usage: tclsh handoff_merge.tcl MODEL ARCS"
  exit 1
}
lassign $argv model_file arcs_file

# Timing groups by port
set stream [open $arcs_file]
set arcs [dict create]
set port ""
foreach line [split [read $stream] "\n"] {
  if { [regexp {^@pin (\S+) (\S+)$} $line -> port clock] } {
    if { ![dict exists $arcs $port] } {
      dict set arcs $port ""
    }
  } elseif { $line eq "@end" } {
    set port ""
  } elseif { $port ne "" } {
    dict append arcs $port "$line\n"
  } elseif { $line ne "" } {
    puts "FAIL: $arcs_file: unparsed line '$line'"
    exit 1
  }
}
close $stream
if { [dict size $arcs] == 0 } {
  puts "FAIL: $arcs_file holds no arcs"
  exit 1
}
dict set arcs clk ""

# Pin groups sit at four spaces and their own groups deeper, so a pin ends
# at the first line that is four spaces and a brace.
set stream [open $model_file]
set lines [split [read $stream] "\n"]
close $stream
set output {}
set merged {}
set pin ""
set skipping 0
foreach line $lines {
  if { $pin eq "" } {
    if { [regexp {^    pin\("([^"]+)"\) \{$} $line -> name] && [dict exists $arcs $name] } {
      set pin $name
    }
    lappend output $line
    continue
  }
  if { $skipping } {
    if { $line eq "      \}" } {
      set skipping 0
    }
    continue
  }
  if { $line eq "      timing() \{" } {
    set skipping 1
    continue
  }
  if { $line eq "    \}" } {
    set text [string trimright [dict get $arcs $pin] "\n"]
    if { $text ne "" } {
      lappend output {*}[split $text "\n"]
    }
    lappend merged $pin
    set pin ""
  }
  lappend output $line
}

set missing {}
dict for {name text} $arcs {
  if { $name ni $merged } {
    lappend missing $name
  }
}
if { [llength $missing] } {
  puts "FAIL: [llength $missing] ports with arcs have no pin in $model_file: [lrange $missing 0 9]"
  exit 1
}

set stream [open $model_file w]
puts -nonewline $stream [join $output "\n"]
close $stream
puts "handoff_merge: [expr { [llength $merged] - 1 }] ports given arcs in $model_file, clock tree paths of clk dropped"
