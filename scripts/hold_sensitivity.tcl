# ============================================================================
# hold_sensitivity.tcl : worst hold under changes at the chip top
# ============================================================================

# Run with ODB, SPEF, SDC and LIBS (one corner's Liberty files) in the
# environment. Each change is applied alone to the routed layout, and the
# worst hold slack is printed before and after it.

foreach name {ODB SPEF SDC LIBS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# mode shift the case on scan_en is lifted, as in the flow's shift stage.
set scan_enable [get_ports scan_en]
if { [sta::pin_sim_logic_value [sta::get_port_pin $scan_enable]] eq "1" } {
  unset_case_analysis $scan_enable
}

proc worst_hold { change } {
  set paths [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    puts "FAIL: no hold path with $change"
    exit 1
  }
  set worst ""
  foreach path $paths {
    set slack [$path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
      set endpoint [get_full_name [$path pin]]
    }
  }
  puts [format "hold_sensitivity: %-36s %6.1f ps at %s" $change [expr { $worst * 1e12 }] $endpoint]
}

worst_hold "baseline"

# Wire delays
set_timing_derate -early -net_delay 0.85
set_timing_derate -late -net_delay 1.15
worst_hold "wires 10% beyond the derate"
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_timing_derate -early -clock -net_delay 0.85
set_timing_derate -late -clock -net_delay 1.15
worst_hold "clock wires 10% beyond the derate"
set_timing_derate -early -clock -net_delay 0.95
set_timing_derate -late -clock -net_delay 1.05

# Port drivers
set data_inputs [get_ports -filter "direction == input" {s_axis_* pix_* s_axil_* div_align scan_in* rst*}]
set_driving_cell -lib_cell BUFx16f_ASAP7_75t_SL -pin Y $data_inputs
worst_hold "data inputs from BUFx16f_SL"
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
worst_hold "clk from BUFx2_L"
set_driving_cell -lib_cell BUFx16f_ASAP7_75t_SL -pin Y [get_ports clk]
worst_hold "clk from BUFx16f_SL"
