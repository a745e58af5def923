# ============================================================================
# tcu.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/tcu.limits.toml"
design  = "designs/tcu.json"

[files]
synth = "build/tcu/synth/tcu.v"
def   = "build/tcu/final/tcu.def"
gds   = "build/tcu/final/tcu.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/tcu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcu.shift.sdc"]
