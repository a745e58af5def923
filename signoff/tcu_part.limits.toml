# Trace capture partition (tcu_part), placed four times in tcu.
# Port budgets of the partition follow from the top floorplan and are set in its own configuration.
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the 22,000-cell estimate

[[corner]]
name = "SS"                        # 0.63 V, 100 C: setup and hold
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                        # hold
role = "fast"

[limits]
ir_drop_pct = 0.4                  # the partition's share of 3% at 1.25 times full load (2.4% at full load)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz trace clock
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: a 1.4:1 rectangle at 53% utilization of the core.
# Cells, taps and macros of the frozen netlist cover 4,860 um2, so 53% gives a
# core of 9,170 um2 and, with the core margin, a die of about 9,590 um2. The
# bounds hold utilization between 52.5% and 53.5%.
[[goal]]
figure = "die_area_um2"
min = 9500
max = 9690

[[goal]]
figure = "aspect_ratio"            # long edge over short edge of the die
value = "die_width_um / die_height_um"
min = 1.37
max = 1.43
