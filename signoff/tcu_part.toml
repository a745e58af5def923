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
