# ============================================================================
# tcu_part.toml : sign-off configuration of the partition
# ============================================================================
include = "signoff/tcu_part.limits.toml"
design  = "designs/tcu_part.json"

[files]
synth = "build/tcu_part/synth/tcu_part.v"
def   = "build/tcu_part/final/tcu_part.def"
gds   = "build/tcu_part/final/tcu_part.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/tcu_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcu_part.shift.sdc"]
