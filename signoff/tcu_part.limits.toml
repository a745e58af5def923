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
