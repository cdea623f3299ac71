# ============================================================================
# pins.tcl : pin sides and regions of ofmt
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

proc port_names { args } {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc pin_region { edge from to } {
  return [format "%s:%.3f-%.3f" $edge [to_um $from] [to_um $to]]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [to_dbu $::env(MACRO_HALO)]
set centre [expr { ([$core xMin] + [$core xMax]) / 2 }]

# The context RAM holds the south-west corner, so the coded input enters
# above it and the south pins start east of it.
set corner_top [$core yMin]
set corner_right [$core xMin]
foreach inst [other_macros] {
  set corner_top [expr { max($corner_top, [[$inst getBBox] yMax] + $halo) }]
  set corner_right [expr { max($corner_right, [[$inst getBBox] xMax] + $halo) }]
}

# Coded input on the west edge, raster output on the east edge
set_io_pin_constraint -pin_names [port_names s_axis_*] \
  -region [pin_region left $corner_top [$core yMax]]
set_io_pin_constraint -pin_names [port_names pix_*] \
  -region [pin_region right [$core yMin] [$core yMax]]

# South edge: the clock at the centre line with the test and reset pins
# beside it, the write side of the control port to the west and the read
# side to the east.
set near [to_dbu 1]
set wide [to_dbu 16]
set_io_pin_constraint -pin_names clk \
  -region [pin_region bottom [expr { $centre - $near }] [expr { $centre + $near }]]
set_io_pin_constraint -pin_names [port_names scan_clk div_align rst_n rst_h_n rst_q_n test_mode scan_en] \
  -region [pin_region bottom [expr { $centre - $wide }] [expr { $centre - 2 * $near }]]
set_io_pin_constraint -pin_names [port_names scan_in* scan_out*] \
  -region [pin_region bottom [expr { $centre + 2 * $near }] [expr { $centre + $wide }]]
set_io_pin_constraint -pin_names [port_names s_axil_aw* s_axil_w* s_axil_b*] \
  -region [pin_region bottom $corner_right [expr { $centre - $wide - $near }]]
set_io_pin_constraint -pin_names [port_names s_axil_ar* s_axil_r*] \
  -region [pin_region bottom [expr { $centre + $wide + $near }] [$core xMax]]
