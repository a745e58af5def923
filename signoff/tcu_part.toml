# ============================================================================
# tcu_part.toml : sign-off configuration of the partition
# ============================================================================
include = "signoff/tcu_part.limits.toml"
design  = "designs/tcu_part.json"

[files]
synth = "build/tcu_part/synth.v"
def   = "build/tcu_part/final/tcu_part.def"
gds   = "build/tcu_part/final/tcu_part.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# The export buffer's register file, for the top's bench only
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc  = ["constraints/tcu_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcu_part.shift.sdc"]

# Port budgets, mission mode (TCU specification, section 8.4)
[[timing.port]]
name = ["src_valid", "src_data", "src_credit"]
modes = ["func"]
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name = ["mrg_valid", "mrg_event", "mrg_key_valid", "mrg_key", "mrg_held", "mrg_idle", "sts_ready", "sts_late", "sts_discard"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["mrg_credit", "cnt_count", "ctl_enable", "ctl_enable_prev", "ctl_change_count", "ctl_change_open", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan chains are stitched by location after the first global placement.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; scan_out is tied low in the RTL"

# Activity of the full-load run, between the figures that it prints
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------
# Each damages a final view of the copy, so a checkout without the partition's
# layout fails these entries rather than passing them.

# Scan shift simulation, one scan input tied low
[[fault]]
name    = "open_scan_input"
build   = "python3 tests/faults/open_scan_input.py build/tcu_part/final/tcu_part.v --flop 1000"
needs   = ["build/tcu_part/final/tcu_part.v"]
command = "make check-scan-part CHECK_STAGE=final"
says    = "broken, no shifted bit reached scan_out"
release = true

# Floorplan rules, a merge output moved to the source edge
[[fault]]
name    = "pin_on_wrong_edge"
build   = "python3 tests/faults/move_pin.py build/tcu_part/final/tcu_part.def mrg_idle north"
needs   = ["build/tcu_part/final/tcu_part.def"]
command = "make check-part-utilization"
says    = "FAIL pins off their side: mrg_idle"
release = true

# SLVT share, every RVT cell of the partition swapped for its SLVT twin
[[fault]]
name    = "slvt_swap"
build   = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/tcu_part/final/tcu_part.v"
needs   = ["build/tcu_part/final/tcu_part.v", "build/tcu/final/tcu.v"]
command = "make check-slvt CHECK_STAGE=final"
says    = "SLVT share over 35% at tcu_part"
release = true

# Partition setup slack at SS, release 1.4 goal (TCU specification, section 13)
[[goal]]
figure = "setup_slack_ns"
min = 0.020
