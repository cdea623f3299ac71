# ============================================================================
# hold_census.tcl : hold buffers by stage, endpoint and scan hop
# ============================================================================

# Run once for each mode, with MODE (func or shift), RESULTS, FAST_LIBS,
# FUNC_SDC, SHIFT_SDC, SIGNOFF_REPORT and OUT in the environment. Both runs
# write the same structural figures, and each adds the hold slack of the
# scan hops in its own mode at the fast corner.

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

proc fail { message } {
  puts "FAIL: $message"
  puts "hold_census: FAIL, $message"
  exit 1
}

# ============================================================================
# Inputs
# ============================================================================

foreach name {MODE RESULTS FAST_LIBS SIGNOFF_REPORT OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
if { $mode ni {func shift} } {
  fail "MODE $mode is neither func nor shift"
}
set sdc_variable [expr { $mode eq "func" ? "FUNC_SDC" : "SHIFT_SDC" }]
if { ![info exists ::env($sdc_variable)] || $::env($sdc_variable) eq "" } {
  fail "$sdc_variable is not set"
}
set sdc $::env($sdc_variable)

set results $::env(RESULTS)
set final_odb $results/6_final.odb
set final_spef $results/6_final.spef
# From release 1.2 the tree's hold repair runs in a session of its own,
# which writes 4_1_hold.odb.
set tree_database $results/4_1_cts.odb
if { [file exists $results/4_1_hold.odb] } {
  set tree_database $results/4_1_hold.odb
}
set stage_databases [list \
  tree           $tree_database \
  shift          $results/4_cts.odb \
  "global route" $results/5_1_grt.odb]
foreach file [concat $final_odb $final_spef [dict values $stage_databases] $::env(FAST_LIBS) $sdc $::env(SIGNOFF_REPORT)] {
  if { ![file readable $file] } {
    fail "[repository_path $file] cannot be read"
  }
}

# One line per figure in the TSV, in the order of the text
set figures {}
proc figure { key value } {
  global figures
  lappend figures [list $key $value]
}
set text {}
proc say { line } {
  global text
  puts $line
  lappend text $line
}

# ============================================================================
# Power groups
# ============================================================================

package require json
set stream [open $::env(SIGNOFF_REPORT)]
set report_text [read $stream]
close $stream
if { [catch { json::json2dict $report_text } report] } {
  fail "[repository_path $::env(SIGNOFF_REPORT)] is not JSON: $report"
}
if { ![dict exists $report figures] } {
  fail "[repository_path $::env(SIGNOFF_REPORT)] has no figures"
}
set power_groups {power_mw macro_power_mw clock_power_mw sequential_power_mw combinational_power_mw leakage_power_mw}
set power [dict create]
foreach key [concat $power_groups placed_cells cell_area_um2] {
  if { ![dict exists $report figures $key] } {
    fail "[repository_path $::env(SIGNOFF_REPORT)] has no figure $key"
  }
  set value [dict get $report figures $key]
  if { ![string is double -strict $value] } {
    fail "figure $key of [repository_path $::env(SIGNOFF_REPORT)] is not a number: $value"
  }
  dict set power $key $value
}

# ============================================================================
# Design
# ============================================================================

suppress_message STA 1212
foreach lib $::env(FAST_LIBS) {
  read_liberty $lib
}
read_db $final_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Origin of a placed cell, from the names that each step gives its cells.
# Scan replaces flops one for one, so its flops count under synthesis.
set origin_order {synthesis "scan flops" "port buffers" "clock tree" "repair" "hold buffers" "delay cells"}
set origins [dict create]
foreach origin $origin_order {
  dict set origins $origin {0 0.0}
}
proc cell_origin { name master } {
  if { [regexp {^(route_)?hold[0-9]} $name] } {
    return "hold buffers"
  }
  if { [regexp {^(scan_in_delay|tester_in_delay|shift_delay|clock_delay)} $name] } {
    return "delay cells"
  }
  if { [regexp {^(clkbuf|clkload|clock_root|macro_clock_buffer|trunk_leaf)} $name] } {
    return "clock tree"
  }
  if { [regexp {^(input|output|port_buffer)[0-9]} $name] } {
    return "port buffers"
  }
  if { [regexp {^(place|wire|load_slew|rebuffer|split|clone|max_length|fanout)[0-9]} $name] } {
    return "repair"
  }
  if { [string match SDFH* $master] } {
    return "scan flops"
  }
  return synthesis
}

proc master_area { master } {
  global dbu
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

# The resizer names its hold buffers hold<N>, and a repair on the routed
# database route_hold<N>. Delay cells of the flow's own stages are counted
# apart.
proc is_hold_name { name } {
  return [regexp {^(route_)?hold} $name]
}
set delay_prefixes {scan_in_delay tester_in_delay clock_delay shift_delay}

# ============================================================================
# Cell census
# ============================================================================

set hold_masters [dict create]
set hold_names [dict create]
set delay_cells [dict create]
foreach prefix $delay_prefixes {
  dict set delay_cells $prefix [list 0 0.0]
}
set physical 0
set macros 0
set logic [dict create cells 0 area 0.0 tie 0 tie_area 0.0 unplaced 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [master_area $master]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] } {
    incr physical
    continue
  }
  if { ![$inst isPlaced] } {
    dict incr logic unplaced
  }
  dict incr logic cells
  dict set logic area [expr { [dict get $logic area] + $area }]
  set origin [cell_origin $name $master_name]
  dict set origins $origin [list [expr { [lindex [dict get $origins $origin] 0] + 1 }] \
    [expr { [lindex [dict get $origins $origin] 1] + $area }]]
  if { [regexp {^TIE} $master_name] } {
    dict incr logic tie
    dict set logic tie_area [expr { [dict get $logic tie_area] + $area }]
  }
  if { [is_hold_name $name] } {
    dict set hold_names $name $inst
    if { ![dict exists $hold_masters $master_name] } {
      dict set hold_masters $master_name [list 0 0.0]
    }
    lassign [dict get $hold_masters $master_name] count sum
    dict set hold_masters $master_name [list [incr count] [expr { $sum + $area }]]
    continue
  }
  foreach prefix $delay_prefixes {
    if { [string match $prefix* $name] } {
      lassign [dict get $delay_cells $prefix] count sum
      dict set delay_cells $prefix [list [incr count] [expr { $sum + $area }]]
    }
  }
}
set hold_count [dict size $hold_names]
set hold_area 0.0
dict for {master record} $hold_masters {
  set hold_area [expr { $hold_area + [lindex $record 1] }]
}
if { [dict get $logic cells] == 0 } {
  fail "no standard cells in [repository_path $final_odb]"
}

say "hold_census: mode $mode, [repository_path $final_odb]"
say ""
say "1. Cells"
say ""
say "Standard cells are every instance that is no macro, tap, fill or decap."
say [format "%-44s %10s %12s" figure count "area um2"]
say [format "%-44s %10d %12.2f" "hold buffers" $hold_count $hold_area]
say [format "%-44s %10d %12.2f" "standard cells" [dict get $logic cells] [dict get $logic area]]
say [format "%-44s %10d %12.2f" "standard cells without tie cells" \
  [expr { [dict get $logic cells] - [dict get $logic tie] }] [expr { [dict get $logic area] - [dict get $logic tie_area] }]]
say [format "%-44s %10d %12.2f" "sign-off placed cells and cell area" \
  [expr { int([dict get $power placed_cells]) }] [dict get $power cell_area_um2]]
say [format "%-44s %10d" "taps, fill and decap" $physical]
say [format "%-44s %10d" "macros" $macros]
say [format "%-44s %10d" "unplaced standard cells" [dict get $logic unplaced]]
say [format "%-44s %9.2f%%" "hold buffer share of standard cells" [expr { 100.0 * $hold_count / [dict get $logic cells] }]]
say [format "%-44s %9.2f%%" "hold buffer share of standard cell area" [expr { 100.0 * $hold_area / [dict get $logic area] }]]
figure hold_buffers $hold_count
figure hold_buffer_area_um2 [format %.3f $hold_area]
figure standard_cells [dict get $logic cells]
figure standard_cell_area_um2 [format %.3f [dict get $logic area]]
figure standard_cells_without_tie [expr { [dict get $logic cells] - [dict get $logic tie] }]
figure standard_cell_area_without_tie_um2 [format %.3f [expr { [dict get $logic area] - [dict get $logic tie_area] }]]
figure signoff_placed_cells [expr { int([dict get $power placed_cells]) }]
figure signoff_cell_area_um2 [format %.3f [dict get $power cell_area_um2]]

say ""
say "Standard cells by origin"
say [format "%-28s %8s %12s" origin count "area um2"]
foreach origin $origin_order {
  lassign [dict get $origins $origin] count sum
  say [format "%-28s %8d %12.2f" $origin $count $sum]
  figure "cells_[string map {" " _} $origin]" $count
}

say ""
say "Hold buffers by master"
say [format "%-28s %8s %12s" master count "area um2"]
foreach master [lsort [dict keys $hold_masters]] {
  lassign [dict get $hold_masters $master] count sum
  say [format "%-28s %8d %12.2f" $master $count $sum]
  figure hold_buffers_$master $count
  figure hold_buffer_area_${master}_um2 [format %.3f $sum]
}

say ""
say "Other delay cells, which are no hold buffers"
say [format "%-28s %8s %12s" prefix count "area um2"]
foreach prefix $delay_prefixes {
  lassign [dict get $delay_cells $prefix] count sum
  say [format "%-28s %8d %12.2f" $prefix* $count $sum]
  figure delay_cells_$prefix $count
}

# ============================================================================
# Hold buffers by stage
# ============================================================================

# A buffer belongs to the first stage database that holds its name. One
# present only in the final database was added on the routed layout.
set stage_of [dict create]
foreach {stage path} $stage_databases {
  set other [odb::dbDatabase_create]
  odb::read_db $other $path
  set chip [$other getChip]
  if { $chip eq "NULL" || [$chip getBlock] eq "NULL" } {
    fail "[repository_path $path] holds no block"
  }
  foreach inst [[$chip getBlock] getInsts] {
    set name [$inst getName]
    if { [is_hold_name $name] && [dict exists $hold_names $name] && ![dict exists $stage_of $name] } {
      dict set stage_of $name $stage
    }
  }
  odb::dbDatabase_destroy $other
}
set stages {tree shift "global route" route}
set stage_counts [dict create]
dict for {name inst} $hold_names {
  if { ![dict exists $stage_of $name] } {
    dict set stage_of $name route
  }
  dict incr stage_counts [list [dict get $stage_of $name] [[$inst getMaster] getName]]
}

say ""
say "2. Hold buffers by stage"
say ""
say "A buffer is counted in the first of [file tail $tree_database], 4_cts and 5_1_grt that holds its name, else in route."
say [format "%-14s %8s  %s" stage count masters]
foreach stage $stages {
  set count 0
  set parts {}
  dict for {key number} $stage_counts {
    lassign $key owner master
    if { $owner eq $stage } {
      incr count $number
      lappend parts "$master $number"
    }
  }
  say [format "%-14s %8d  %s" $stage $count [join $parts {, }]]
  figure "hold_buffers_stage_[string map {{ } _} $stage]" $count
}

# ============================================================================
# Where each hold buffer ends
# ============================================================================

proc is_scan_flop { master_name } {
  return [string match SDF* $master_name]
}

proc output_iterms { inst } {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" } {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Kind of an end pin
proc end_kind { iterm } {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if { [$master isBlock] } {
    return macro
  }
  if { [is_scan_flop [$master getName]] && $pin eq "SI" } {
    return si
  }
  if { [is_scan_flop [$master getName]] && $pin eq "D" } {
    return d
  }
  return logic
}

# Ends of one buffer, through the hold buffers behind it
proc buffer_ends { inst } {
  global hold_names
  set kinds [dict create]
  set nets [lmap iterm [output_iterms $inst] { $iterm getNet }]
  set seen [dict create]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        dict incr kinds port
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set load [$iterm getInst]
      if { [dict exists $hold_names [$load getName]] } {
        lappend nets {*}[lmap output [output_iterms $load] { $output getNet }]
        continue
      }
      dict incr kinds [end_kind $iterm]
    }
  }
  return $kinds
}

set end_classes {
  si_only   "scan input SI only"
  si_mixed  "SI and functional logic"
  d         "D of a scan flop"
  logic     "other logic inputs"
  macro     "macro pins"
  port      "output ports"
  none      "no load"
}
set end_counts [dict create]
foreach {key label} $end_classes {
  dict set end_counts $key 0
}
dict for {name inst} $hold_names {
  set kinds [buffer_ends $inst]
  if { [dict size $kinds] == 0 } {
    set class none
  } elseif { [dict exists $kinds si] } {
    set class [expr { [dict size $kinds] == 1 ? "si_only" : "si_mixed" }]
  } elseif { [dict exists $kinds macro] } {
    set class macro
  } elseif { [dict exists $kinds port] } {
    set class port
  } elseif { [dict exists $kinds d] } {
    set class d
  } else {
    set class logic
  }
  dict incr end_counts $class
}

say ""
say "3. Where the hold buffers end"
say ""
say "The walk runs forward from each hold buffer through further hold buffers to the first"
say "pins of other cells and to output ports. A buffer with an SI pin of a scan flop among"
say "its ends is SI only or SI and functional logic. Of the rest, one that reaches a macro"
say "pin is counted under macro pins, then one that reaches an output port under output"
say "ports, then one that reaches a D pin of a scan flop under D, and every other under"
say "other logic inputs."
say [format "%-28s %8s" class buffers]
foreach {key label} $end_classes {
  say [format "%-28s %8d" $label [dict get $end_counts $key]]
  figure end_$key [dict get $end_counts $key]
}
if { [dict get $end_counts none] } {
  fail "[dict get $end_counts none] hold buffers drive no load"
}

# ============================================================================
# Scan hops
# ============================================================================

proc is_buffer { master_name } {
  return [regexp {^(BUF|HB)} $master_name]
}

# Driver of a net: an instance pin, an input port or nothing
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "OUTPUT" } {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port $bterm]
    }
  }
  return {none {}}
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      return $iterm
    }
  }
  return NULL
}

proc clock_net { inst } {
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    return ""
  }
  return [$iterm getNet]
}

# Net at the input of the buffer that drives a clock net, or nothing
proc leaf_parent { net } {
  lassign [net_driver $net] kind object
  if { $kind ne "iterm" } {
    return ""
  }
  set driver [$object getInst]
  if { ![is_buffer [[$driver getMaster] getName]] } {
    return ""
  }
  set input [input_iterm $driver]
  return [expr { $input eq "NULL" ? "" : [[$input getNet] getName] }]
}

set hop_classes {
  same    "same leaf"
  sibling "sibling leaves"
  other   "other branches"
}
set hops {}
set through_other {}
set starts [dict create]
set strays {}
foreach inst [$block getInsts] {
  if { ![is_scan_flop [[$inst getMaster] getName]] } {
    continue
  }
  set si [$inst findITerm SI]
  if { $si eq "NULL" || [$si getNet] eq "NULL" } {
    lappend strays "[$inst getName]/SI unconnected"
    continue
  }
  set buffers {}
  set other_buffers 0
  set net [$si getNet]
  while { 1 } {
    lassign [net_driver $net] kind object
    if { $kind eq "iterm" && [is_buffer [[[$object getInst] getMaster] getName]] } {
      set buffer [$object getInst]
      if { [dict exists $hold_names [$buffer getName]] } {
        lappend buffers [$buffer getName]
      } else {
        incr other_buffers
      }
      set input [input_iterm $buffer]
      if { $input eq "NULL" } {
        set kind none
        break
      }
      set net [$input getNet]
      continue
    }
    break
  }
  if { $kind eq "port" } {
    dict incr starts [$object getName]
    continue
  }
  if { $kind eq "iterm" && [is_scan_flop [[[$object getInst] getMaster] getName]] && [[$object getMTerm] getName] eq "QN" } {
    set launch [$object getInst]
    set launch_net [clock_net $launch]
    set capture_net [clock_net $inst]
    if { $launch_net eq "" || $capture_net eq "" } {
      set class none
    } elseif { [$launch_net getName] eq [$capture_net getName] } {
      set class same
    } else {
      set launch_parent [leaf_parent $launch_net]
      set class [expr { $launch_parent ne "" && $launch_parent eq [leaf_parent $capture_net] ? "sibling" : "other" }]
    }
    lappend hops [list [$inst getName] [$launch getName] $class $buffers]
    if { $other_buffers } {
      lappend through_other "[$inst getName] ($class)"
    }
    continue
  }
  set driver [expr { $kind eq "iterm" ? "[[$object getInst] getName]/[[$object getMTerm] getName] ([[[$object getInst] getMaster] getName])" : "nothing" }]
  lappend strays "[$inst getName]/SI from $driver"
}
if { [llength $hops] == 0 } {
  fail "no scan hops found"
}

set hop_counts [dict create]
foreach {key label} [concat $hop_classes [list none "no clock net"]] {
  dict set hop_counts $key [list 0 0 [dict create]]
}
set hop_class_of [dict create]
foreach hop $hops {
  lassign $hop capture launch class buffers
  dict set hop_class_of $capture $class
  lassign [dict get $hop_counts $class] count buffered names
  incr count
  if { [llength $buffers] } {
    incr buffered
  }
  foreach buffer $buffers {
    dict set names $buffer 1
  }
  dict set hop_counts $class [list $count $buffered $names]
}

say ""
say "4. Scan hops"
say ""
say "Each SI pin is traced back through buffers (BUF and HB cells) to its driver. A hop"
say "starts at the QN pin of another scan flop, and a chain starts at a scan input port."
say "Hops are classed by the nets at the two CLK pins: same leaf when they are one net,"
say "sibling leaves when both are driven by buffers on one input net, other branches"
say "otherwise. Buffers are distinct hold buffers on the hops of a class."
say [format "%-16s %8s %16s %8s" class hops "with hold buffer" buffers]
set total_hops 0
set total_buffered 0
set all_buffers [dict create]
foreach {key label} [concat $hop_classes [list none "no clock net"]] {
  lassign [dict get $hop_counts $key] count buffered names
  if { $key eq "none" && $count == 0 } {
    continue
  }
  incr total_hops $count
  incr total_buffered $buffered
  set all_buffers [dict merge $all_buffers $names]
  say [format "%-16s %8d %16d %8d" $label $count $buffered [dict size $names]]
  figure hops_${key} $count
  figure hops_${key}_with_hold_buffer $buffered
  figure hops_${key}_hold_buffers [dict size $names]
}
say [format "%-16s %8d %16d %8d" total $total_hops $total_buffered [dict size $all_buffers]]
figure hops $total_hops
figure hops_with_hold_buffer $total_buffered
figure hops_hold_buffers [dict size $all_buffers]
say ""
say "Chain starts at scan input ports: [join [lmap {port count} $starts { format "%s %d" $port $count }] {, }]"
figure chain_starts [tcl::mathop::+ 0 {*}[dict values $starts]]
say "Hops through buffers other than hold buffers: [llength $through_other]"
foreach hop [lrange $through_other 0 9] {
  say "  [string map {\\ {}} $hop]"
}
figure hops_through_other_buffers [llength $through_other]
say "SI pins driven by neither a scan flop nor a port: [llength $strays]"
foreach stray [lrange $strays 0 9] {
  say "  $stray"
}
figure si_other_drivers [llength $strays]

# ============================================================================
# Hold slack of the scan hops
# ============================================================================

# A SPEF names its own hierarchy divider, which the names must be read with
set divider /
set stream [open $final_spef]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match *NAME_MAP* $line] } {
    break
  }
}
close $stream
sta::set_path_divider $divider
read_spef $final_spef
sta::set_path_divider /

# The database escapes the brackets in a name and the timer does not, so
# SI pins are looked up by their timing name.
set si_pins {}
set capture_of [dict create]
foreach hop $hops {
  set pin [sta::find_pin "[lindex $hop 0]/SI"]
  if { $pin eq "NULL" || $pin eq "" } {
    fail "no timing pin for [lindex $hop 0]/SI"
  }
  lappend si_pins $pin
  dict set capture_of [get_full_name $pin] [lindex $hop 0]
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# With scan_en held at 1, OpenSTA passes no clock edge through the kit's
# clock gate, whose CLK to GCLK arc carries a when condition, and the gated
# registers lose their hold checks. Sign-off reads the gate without that
# condition. The case is lifted here for the same view, which leaves the
# buffer chains into SI as they are. The hops that the case leaves untimed
# are counted first.
set scan_enable [get_ports scan_en]
set held_hops ""
if { [sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]] eq "1" } {
  set timed [dict create]
  foreach path [find_timing_paths -to $si_pins -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    dict set timed [get_full_name [$path pin]] 1
  }
  set held_hops [expr { [llength $si_pins] - [dict size $timed] }]
  unset_case_analysis $scan_enable
}

# Worst hold path to every SI pin. The hold buffers on it add their own
# delay and that of the wire that each drives, which is the arrival after
# the buffer's output less the arrival at its input.
set slack_of [dict create]
foreach path [find_timing_paths -to $si_pins -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set end_name [get_full_name [$path pin]]
  if { ![dict exists $capture_of $end_name] } {
    fail "hold path ends at $end_name, which is no scan hop"
  }
  set capture [dict get $capture_of $end_name]
  set slack [expr { [$path slack] * 1e12 }]
  if { [dict exists $slack_of $capture] && [lindex [dict get $slack_of $capture] 0] <= $slack } {
    continue
  }
  set points [get_property $path points]
  set added 0.0
  set names {}
  for { set index 0 } { $index < [llength $points] } { incr index } {
    set name [get_full_name [[lindex $points $index] pin]]
    regexp {^(.*)/[^/]+$} $name -> owner
    if { ![info exists owner] || ![is_hold_name $owner] || [lsearch -exact $names $owner] >= 0 } {
      unset -nocomplain owner
      continue
    }
    if { $index + 2 >= [llength $points] } {
      fail "hold path to $capture/SI ends inside $owner"
    }
    set before [[lindex $points $index] arrival]
    set after [[lindex $points [expr { $index + 2 }]] arrival]
    set added [expr { $added + ($after - $before) * 1e12 }]
    lappend names $owner
    unset owner
  }
  dict set slack_of $capture [list $slack $added $names]
}

proc percentile { sorted fraction } {
  set index [expr { max(0, int(ceil($fraction * [llength $sorted])) - 1) }]
  return [lindex $sorted $index]
}

set thresholds {10 13 17 20 25}
say ""
say [format "5. Hold slack of the scan hops, mode %s, fast corner (ps)" $mode]
say ""
say "Slack is that of the worst hold path to each SI pin. Without buffers, it is that slack"
say "less the cell and output wire delay of each hold buffer on the path. Percentiles are"
say "nearest rank. Counts below a threshold are hops with slack under it."
say [format "%-16s %-8s %6s %8s %8s %8s %s" class view hops min p1 median \
  [join [lmap value $thresholds { format "%6s" "<$value" }] " "]]
set untimed [dict create]
set worst ""
foreach {key label} [concat $hop_classes [list all "all hops"]] {
  foreach view {as_built without_buffers} {
    set values {}
    foreach hop $hops {
      lassign $hop capture launch class buffers
      if { $key ne "all" && $class ne $key } {
        continue
      }
      if { ![dict exists $slack_of $capture] } {
        if { $view eq "as_built" } {
          dict set untimed $capture $class
        }
        continue
      }
      lassign [dict get $slack_of $capture] slack added names
      lappend values [expr { $view eq "as_built" ? $slack : $slack - $added }]
      if { $view eq "as_built" && ($worst eq "" || $slack < [lindex $worst 0]) } {
        set worst [list $slack $capture $launch $names]
      }
    }
    set values [lsort -real $values]
    set prefix slack_${mode}_${key}_${view}
    figure ${prefix}_count [llength $values]
    if { [llength $values] == 0 } {
      say [format "%-16s %-8s %6d" $label [expr { $view eq "as_built" ? "as built" : "without" }] 0]
      continue
    }
    set below {}
    foreach threshold $thresholds {
      set count 0
      foreach value $values {
        if { $value < $threshold } {
          incr count
        }
      }
      lappend below [format "%6d" $count]
      figure ${prefix}_below_$threshold $count
    }
    set low [lindex $values 0]
    set p1 [percentile $values 0.01]
    set median [percentile $values 0.5]
    say [format "%-16s %-8s %6d %8.1f %8.1f %8.1f %s" $label [expr { $view eq "as_built" ? "as built" : "without" }] \
      [llength $values] $low $p1 $median [join $below " "]]
    figure ${prefix}_min [format %.2f $low]
    figure ${prefix}_p1 [format %.2f $p1]
    figure ${prefix}_median [format %.2f $median]
  }
}
say ""
if { $worst ne "" } {
  lassign $worst slack capture launch names
  say [format "Worst scan hop: %.2f ps into %s/SI from %s through %s" $slack [string map {\\ {}} $capture] \
    [string map {\\ {}} $launch] [expr { [llength $names] ? [join $names {, }] : "no hold buffer" }]]
  figure slack_${mode}_worst_hop [format %.2f $slack]
}
if { $held_hops ne "" } {
  say "Hops without a hold check while scan_en is held at 1, before the case is lifted: $held_hops"
  figure slack_${mode}_untimed_with_scan_en_case $held_hops
}
# Mode func may cut the SI hold checks. Then every hop is untimed, and a
# partial cut still fails.
if { $mode eq "func" && [dict size $untimed] == [llength $hops] } {
  say "Every scan hop is cut for hold by the constraints of mode func: [llength $hops] hops"
  figure slack_func_cut_hops [llength $hops]
  set untimed [dict create]
}
if { [dict size $untimed] } {
  foreach capture [lrange [dict keys $untimed] 0 4] {
    say "FAIL: no hold path to [string map {\\ {}} $capture]/SI ([dict get $untimed $capture])"
  }
  fail "[dict size $untimed] of [llength $hops] scan hops have no hold path in mode $mode"
}

# ============================================================================
# Power
# ============================================================================

say ""
say "6. Power from sign-off (mW)"
say ""
foreach key $power_groups {
  say [format "%-28s %10.2f" $key [dict get $power $key]]
  figure $key [format %.3f [dict get $power $key]]
}

# ============================================================================
# Output
# ============================================================================

file mkdir [file dirname $::env(OUT)]
set stream [open $::env(OUT) w]
puts $stream [join $text "\n"]
close $stream
set stream [open [file rootname $::env(OUT)].tsv w]
foreach entry $figures {
  puts $stream [join $entry "\t"]
}
close $stream

puts ""
puts "hold_census: PASS, mode $mode, $hold_count hold buffers, [llength $hops] scan hops"
