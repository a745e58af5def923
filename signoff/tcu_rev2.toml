# ============================================================================
# tcu_rev2.toml : sign-off of the top after the register revision 2 ECO
# ============================================================================
include = ["signoff/tcu.limits.toml", "signoff/tcu.bumps.toml", "signoff/tcu.common.toml"]
design  = "designs/tcu_rev2.json"

[files]
synth = "build/tcu_rev2/synth.v"
def   = "build/tcu_rev2/final/tcu.def"
gds   = "build/tcu_rev2/final/tcu.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------
# The start is the routed top of release 1.0.1 as make top-layout rebuilds
# it. Pins and outline hold the top to the chip's floorplan; placement holds
# every start cell in place, since the change is made on free sites; the
# clock tree keeps its buffers, places and sinks, as the new register only
# joins a leaf that exists.
[frozen]
start  = "build/tcu/final/tcu.def"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The cells of the read mux's bit 11, which read 0 in revision 1 and are left
# without a load, are removed; the new register is a new sink of the clock
# leaf of u_regs.age_flag.
except = ["_05864_", "_05865_", "_05866_", "_05870_", "_05871_", "_05872_", "rebuffer1694",
          "u_regs.full_flag$_DFF_P_"]
reason = "register revision 2 is a functional ECO of the signed-off top; the partitions and the floorplan stay as released, and the only removed cells and the only new clock sink are those of the change"

# ----------------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------------
# New cells: the patch derived from the revised netlist has 25 (the FULL
# register, one XOR on each of the ID bits 0 and 1 that change, 7 cells of
# bit 11 of the read mux, and 15 cells of FULL's set, clear and empty terms).
# Its nets run from the pick's head buffers, about 40 um west, and from the
# export pointers, about 90 um east, to the register block: at one repeater
# for each 10 um, 13 more. Fill is not counted.
[[goal]]
figure = "cells_added"
max    = 38

# Removed: the 7 cells of the old bit 11 of the read mux, which only fed it
[[goal]]
figure = "cells_removed"
max    = 7

# No start cell moves: the new cells go on free sites.
[[goal]]
figure = "cells_moved"
max    = 0

# Rerouted: the nets of the 38 new and 7 removed cells' pins (about 3.5 pins
# each, some shared, so about 160), and those that the router moves beside
# them, taken as half as many again
[[goal]]
figure = "nets_rerouted"
max    = 240

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------
# The same faults as the top's, planted in the revised top's views.

# Four-state reset simulation on the revised RTL, exp_valid left out of the
# export reset
[[fault]]
name    = "exp_valid_without_reset"
patch   = "tests/faults/exp_valid_reset.patch"
command = "make rev2-sources check-reset-x-rtl RESET_X_DESIGN=designs/tcu_rev2.json RESET_X_DIR=build/checks_rev2/reset_x"
says    = "reset_x: exp_valid is"
release = true

# Scan shift simulation, one scan input of the top's own flops tied low
[[fault]]
name    = "open_top_scan_input"
build   = "python3 tests/faults/open_scan_input.py build/tcu_rev2/final/tcu.v --flop 100"
needs   = ["build/tcu_rev2/final/tcu.v", "build/tcu_part/final/tcu_part.v"]
command = "make check-scan-top CHECK_STAGE=final CHECK_TOP_NETLIST=build/tcu_rev2/final/tcu.v CHECK_DIR=build/checks_rev2"
says    = "broken, no shifted bit reached scan_out"
release = true

# Floorplan rules, the clock port moved to the east edge
[[fault]]
name    = "clock_on_wrong_edge"
build   = "python3 tests/faults/move_pin.py build/tcu_rev2/final/tcu.def clk east"
needs   = ["build/tcu_rev2/final/tcu.def"]
command = "make check-top-floorplan CHECK_STAGE=final CHECK_TOP_DEF=build/tcu_rev2/final/tcu.def CHECK_DIR=build/checks_rev2"
says    = "ports off their side: {clk (east)}"
release = true

# Power ratios, the idle run's activity given as full load, on the revised
# top's last whole sign-off run, as make power-inputs copies it outside
# build/signoff
[[fault]]
name    = "idle_run_as_full_load"
patch   = "tests/faults/idle_as_full.patch"
needs   = ["build/checks/power_inputs/tcu_rev2/report.json", "build/checks/power_inputs/tcu_rev2/layout/final.v",
           "build/checks/power_inputs/tcu_rev2/parasitics/TT.spef", "build/checks/power_inputs/tcu_part/report.json",
           "build/checks/power_inputs/tcu_part/layout/final.v", "build/checks/power_inputs/tcu_part/parasitics/TT.spef"]
command = "make CHECKS_SIGNOFF=build/checks/power_inputs rev2-sources check-power-ratios CHECKS_DIR=build/checks_rev2 CHECKS_TOP_RUN=tcu_rev2 CHECKS_TOP_DIR=build/tcu_rev2 CHECKS_DESIGN=designs/tcu_rev2.json"
says    = "idle at 100.0% of full load, over 15%"
release = true

# Revised top setup slack at SS, release 1.4 goal (TCU specification, section 13)
[[goal]]
figure = "setup_slack_ns"
min = 0.015
