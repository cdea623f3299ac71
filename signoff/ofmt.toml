# ============================================================================
# ofmt.toml : sign-off configuration of the ofmt block
# ============================================================================

include = ["signoff/ofmt.limits.toml", "signoff/ofmt_block.toml"]
design  = "design.json"

# The flow variant whose databases are judged (signoff run ... -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/ofmt/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/ofmt/$variant/6_final.odb"
gds   = "build/flow/results/asap7/ofmt/$variant/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

