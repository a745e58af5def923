# ============================================================================
# tcu.common.toml : top settings shared by every revision's sign-off
# ============================================================================
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name  = "tcu_part"
lef   = "build/tcu_part/final/tcu_part.lef"
gds   = "build/tcu_part/final/tcu_part.gds"
lib   = { slow = "build/tcu_part/final/tcu_part.SS.lib", typical = "build/tcu_part/final/tcu_part.TT.lib", fast = "build/tcu_part/final/tcu_part.FF.lib" }

[[mode]]
name = "func"
sdc  = ["constraints/tcu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcu.shift.sdc"]

# Scan ports in mission mode, where scan_en is held at 0
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Scan chains are stitched by location after the first global placement.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; scan_out is tied low in the RTL"

# Full load for power and IR drop: the workload run between the figures that
# it prints around its loaded phase. Bump feed points are in tcu.bumps.toml.
[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# The bump feed points are written by the power grid stage of the layout.
[[rebuilt]]
committed = "signoff/tcu.bumps.toml"
built     = "build/tcu/tcu.bumps.toml"

# Clock domain crossings. The port resets enter two-stage synchronizers of
# their own domains. The export buffer's records cross inside the register
# files, which the crossing search does not enter, so they need no entry.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_trace_sync.stage"]
reason = "trace reset port, asserted asynchronously, into its two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["exp_rst_n"]
to     = ["u_reset.u_exp_sync.stage"]
reason = "export reset port, asserted asynchronously, into its two-stage synchronizer on exp_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_expbuf.read_gray", "u_expbuf.write_gray"]
reason = "Gray-coded export buffer pointers, each through a two-stage tcu_sync in the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.trace_rst_n", "u_reset.u_exp_sync.stage[1]"]
reason = "synchronized reset of each domain crossed into the other through a two-stage tcu_sync"

# Register port: cfg_addr is the byte address of a 32-bit register, and its
# bits 1:0 are ignored (TCU interface specification, section 5.1).
[[allow]]
what   = "unread_input"
names  = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "byte address of 32-bit registers, whose two low bits the register block ignores"
