# ============================================================================
# tcu.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/tcu.limits.toml", "signoff/tcu.bumps.toml", "signoff/tcu.common.toml"]
design  = "designs/tcu.json"

[files]
synth = "build/tcu/synth.v"
def   = "build/tcu/final/tcu.def"
gds   = "build/tcu/final/tcu.gds"

# ----------------------------------------------------------------------------
# Faults of the own checks
# ----------------------------------------------------------------------------
# The scan and floorplan faults damage final views of the copy, so a checkout
# without both layouts fails those entries rather than passing them.

# Four-state reset simulation, exp_valid left out of the export reset
[[fault]]
name    = "exp_valid_without_reset"
patch   = "tests/faults/exp_valid_reset.patch"
command = "make check-reset-x-rtl"
says    = "reset_x: exp_valid is"
release = true

# Scan shift simulation, one scan input of the top's own flops tied low
[[fault]]
name    = "open_top_scan_input"
build   = "python3 tests/faults/open_scan_input.py build/tcu/final/tcu.v --flop 100"
needs   = ["build/tcu/final/tcu.v", "build/tcu_part/final/tcu_part.v"]
command = "make check-scan-top CHECK_STAGE=final"
says    = "broken, no shifted bit reached scan_out"
release = true

# Floorplan rules, the clock port moved to the east edge
[[fault]]
name    = "clock_on_wrong_edge"
build   = "python3 tests/faults/move_pin.py build/tcu/final/tcu.def clk east"
needs   = ["build/tcu/final/tcu.def"]
command = "make check-top-floorplan CHECK_STAGE=final"
says    = "ports off their side: {clk (east)}"
release = true

# Power ratios, the idle run's activity given as full load. The check reads
# the netlists and parasitics of the last whole sign-off run of each level,
# as make power-inputs copies them outside build/signoff.
[[fault]]
name    = "idle_run_as_full_load"
patch   = "tests/faults/idle_as_full.patch"
needs   = ["build/checks/power_inputs/tcu/report.json", "build/checks/power_inputs/tcu/layout/final.v",
           "build/checks/power_inputs/tcu/parasitics/TT.spef", "build/checks/power_inputs/tcu_part/report.json",
           "build/checks/power_inputs/tcu_part/layout/final.v", "build/checks/power_inputs/tcu_part/parasitics/TT.spef"]
command = "make CHECKS_SIGNOFF=build/checks/power_inputs check-power-ratios"
says    = "idle at 100.0% of full load, over 15%"
release = true

# Top setup slack at SS, release 1.4 goal (TCU specification, section 13)
[[goal]]
figure = "setup_slack_ns"
min = 0.015
