# ============================================================================
# singaraja_pme.toml  Sign-off configuration of the block
# ============================================================================

include  = "signoff/singaraja_pme.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/singaraja_pme/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/singaraja_pme/base/6_final.odb"
gds   = "build/flow/results/asap7/singaraja_pme/base/6_final.gds"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Memories

[[macro]]
name = "fakeram_256x64"
