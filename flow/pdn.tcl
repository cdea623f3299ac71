# ============================================================================
# pdn.tcl : power grid of ofmt
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Global connection skips cells marked dont_touch, such as the buffers that
# carry the generated clocks, so the mark is lifted around it.
set untouched {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend untouched $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, local straps on M5 and M6, and M7 straps that meet the
# chip's M8 and M9 straps. M8 and M9 are laid at the chip's pitch, VDD and VSS
# half a pitch apart, and carry the block pins. The M9 pitch is that of the
# chip's bumps on each rail.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.80 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 8.400 -pitch 20.00 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing [expr { $::env(FEED_POINT_PITCH) / 2.0 - 1.6 }] \
  -pitch $::env(FEED_POINT_PITCH) -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between the wide upper straps follow the deck's cut spacing, which
# the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their full width. M5 straps
# over each macro join them and reach the core grid's M6.
set macro_masters {}
foreach inst [macro_insts] {
  lappend macro_masters [[$inst getMaster] getName]
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"

add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.70 -offset 0.600
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
