# ============================================================================
# image.tcl : layout picture of one database
# ============================================================================

# Run by make figures with ODB and IMAGE in the environment. The placed style
# hides nets, layers and physical cells, so the picture shows cells, macros,
# blockages and pins. The routed style shows the signal wiring on M3 to M7
# over the cells, without the supply nets.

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

read_db $::env(ODB)
file mkdir [file dirname $::env(IMAGE)]

# Microns per pixel; 0.15 shows single cells, 0.4 suits the README
set resolution 0.15
if { [info exists ::env(IMAGE_RESOLUTION)] } {
  set resolution $::env(IMAGE_RESOLUTION)
}

set style placed
if { [info exists ::env(IMAGE_STYLE)] } {
  set style $::env(IMAGE_STYLE)
}

if { $style == "routed" } {
  save_image -resolution $resolution \
    -display_option {Instances/Physical/* false} \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE)
} else {
  save_image -resolution $resolution \
    -display_option {Nets/* false} \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE)
}

if { ![file exists $::env(IMAGE)] } {
  puts "FAIL: no picture written to [repository_path $::env(IMAGE)]"
  exit 1
}
puts "image: [repository_path $::env(IMAGE)]"
