# ============================================================================
# ofmt_900.toml : sign-off configuration of the ofmt block, 900 MHz grade
# ============================================================================

include = ["signoff/ofmt_900.limits.toml", "signoff/ofmt_block.toml"]
design  = "design_900.json"

# The flow variant whose databases are judged (signoff run ... -D variant=NAME),
# built by make GRADE=900
[vars]
variant = "g900"

[files]
synth = "build/flow_900/results/asap7/ofmt/$variant/1_2_yosys.v"
odb   = "build/flow_900/results/asap7/ofmt/$variant/6_final.odb"
gds   = "build/flow_900/results/asap7/ofmt/$variant/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func_900.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

