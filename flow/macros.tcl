# ============================================================================
# macros.tcl : row buffer and context RAM placement
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set channel [to_dbu $::env(MACRO_CHANNEL)]

# ----------------------------------------------------------------------------
# Row buffer
# ----------------------------------------------------------------------------

# The fakeram pins lie on the west edge with address and control at the north
# end. Bank 0 is turned R180 (pins east) and bank 1 mirrored MX (pins west),
# so both have address and control at the south end. Each line's pair faces
# across a channel, and the pairs abut at their pinless edges, in one row
# flush with the north edge and centred.

set row_buffer [row_buffer_macros]
set lines [lsort -integer [dict keys [dict get $row_buffer 0]]]
set ram [[dict get $row_buffer 0 0] getMaster]
set width [$ram getWidth]
set height [$ram getHeight]
set row_width [expr { [llength $lines] * (2 * $width + $channel) }]

set x [expr { ([$core xMin] + [$core xMax] - $row_width) / 2 }]
set y [expr { [$core yMax] - $height }]
foreach line $lines {
  foreach bank {0 1} orient {R180 MX} {
    set inst [dict get $row_buffer $bank $line]
    place_macro -macro_name [$inst getName] -location [list [to_um $x] [to_um $y]] \
      -orientation $orient -exact
    set x [expr { $x + $width + ($bank == 0 ? $channel : 0) }]
  }
}

# Channels between the facing pins carry the macros' own interface cells.
# A soft blockage caps their density in global placement.
foreach line $lines {
  set west [[dict get $row_buffer 0 $line] getBBox]
  set east [[dict get $row_buffer 1 $line] getBBox]
  set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$east yMax]]
  $blockage setSoft
  $blockage setMaxDensity [expr { 100.0 * $::env(CHANNEL_DENSITY) }]
}

# ----------------------------------------------------------------------------
# Context RAM
# ----------------------------------------------------------------------------

# Upright against the west edge at the south corner, mirrored so its pins
# face east to the dispatcher.
foreach inst [other_macros] {
  place_macro -macro_name [$inst getName] -location [list [to_um [$core xMin]] [to_um [$core yMin]]] \
    -orientation MY -exact
}

# ----------------------------------------------------------------------------
# Placement status
# ----------------------------------------------------------------------------

# The keep-out around each macro is cut from the rows by the tap cell step
# (MACRO_ROWS_HALO_X and _Y). Instance halos as well made global placement
# diverge on this floorplan (GPL-0305).
foreach inst [macro_insts] {
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %-5s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [to_um [[$inst getBBox] xMin]] [to_um [[$inst getBBox] yMin]]]
}
