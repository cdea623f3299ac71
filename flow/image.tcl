# ============================================================================
# image.tcl : layout picture of one database
# ============================================================================

# Run by make figures with ODB and IMAGE in the environment. Nets, layers and
# physical cells are hidden, so the picture shows cells, macros, blockages
# and pins.

read_db $::env(ODB)
file mkdir [file dirname $::env(IMAGE)]
save_image -resolution 0.15 \
  -display_option {Nets/* false} \
  -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE)
if { ![file exists $::env(IMAGE)] } {
  puts "FAIL: no picture written to $::env(IMAGE)"
  exit 1
}
puts "image: $::env(IMAGE)"
