# ============================================================================
# budgets.tcl : a mode's SDC read on the routed layout as sign-off reads it
# ============================================================================

# The port budgets of the SDC count from the register nearest the mean clock
# arrival (interface specification 2), which the SDC measures while it is
# read. Two things would make that register differ from sign-off's:
# - Read before the parasitics, the mean comes from the unwired tree. The
#   parasitics are therefore read before the SDC, and again after it, since a
#   load that the SDC sets is timed wrongly until they are read again.
# - Mode shift holds scan_en at 1. OpenSTA passes no clock edge through a
#   clock gate whose SE is held at 1, so the registers behind the engine
#   clock gates would drop out of the mean, while sign-off times them. The
#   case on scan_en is therefore left out while the SDC is read, and stays
#   off: the sessions that source this file time mode shift without it.
# On the final database of run F30 (900 MHz), read this way, the worst hold
# path of mode shift at FF gave +9.72 ps, as sign-off; read the other way,
# +14.56 ps, from a reference register 4.8 ps later.

proc read_mode_sdc { sdc mode spef } {
  read_spef $spef
  namespace eval ::budgets {}
  rename ::set_case_analysis ::budgets::set_case_analysis
  proc ::set_case_analysis { value objects } {
    set kept {}
    foreach object $objects {
      if { $::budgets::mode eq "shift" && [sta::is_object $object]
           && [sta::object_type $object] eq "Port" && [get_full_name $object] eq "scan_en" } {
        continue
      }
      lappend kept $object
    }
    if { [llength $kept] > 0 } {
      ::budgets::set_case_analysis $value $kept
    }
  }
  set ::budgets::mode $mode
  set status [catch { read_sdc $sdc } message]
  rename ::set_case_analysis ""
  rename ::budgets::set_case_analysis ::set_case_analysis
  if { $status } {
    error $message
  }
  set_propagated_clock [all_clocks]
  read_spef $spef
}
