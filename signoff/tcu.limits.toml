# Trace capture and merge unit, top level (tcu), with four tcu_part partitions.
kind = "block"
kit = "asap7"
cells = 28000                      # ceiling: twice the 14,000-cell estimate of the top's own logic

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
ir_drop_pct = 2.0                  # the top's share of 3% at 1.25 times full load (2.4% at full load)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.5 }

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz trace clock
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["exp_clk"]
modes = ["func"]
period_ns = 1.25                   # 800 MHz export link clock, asynchronous to clk
uncertainty_ns = [0.038, 0.038]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["exp_clk"]
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.038, 0.038]

# Port budgets, functional mode
[[timing.port]]
name = ["src_valid", "src_data", "src_credit"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["sync_count"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_ack", "cfg_rdata"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = ["exp_valid", "exp_data", "exp_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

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

[[goal]]
figure = "bench_min_merge_rate_pct" # records written per 100 trace cycles under saturated traffic, lowest over the runs that measure it
min = 100

# Outline at RTL freeze: four partition outlines in a 2 x 2 array with 12 um
# channels, the east column and the port strips, about 290 x 190 um.
[[goal]]
figure = "die_area_um2"
max = 55100
