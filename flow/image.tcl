# ============================================================================
# image.tcl : layout picture of one database
# ============================================================================

# Run by make figures with ODB and IMAGE in the environment. Nets, layers and
# physical cells are hidden, so the picture shows cells, macros, blockages
# and pins.

read_db $::env(ODB)
file mkdir [file dirname $::env(IMAGE)]

# Microns per pixel; 0.15 shows single cells, 0.35 suits the README
set resolution 0.15
if { [info exists ::env(IMAGE_RESOLUTION)] } {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/* false} \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
if { ![file exists $::env(IMAGE)] } {
  puts "FAIL: no picture written to $::env(IMAGE)"
  exit 1
}
puts "image: $::env(IMAGE)"
