# ============================================================================
# ofmt.toml : sign-off configuration of the ofmt block
# ============================================================================

include = "signoff/ofmt.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/ofmt/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/ofmt/base/6_final.odb"
gds   = "build/flow/results/asap7/ofmt/base/6_final.gds"

# Macro models
# The platform's fakeram models OR a write into the old word, so every
# simulation uses the behavioural models that replace the word.

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]
