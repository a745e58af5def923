name,figure,value
tcu_part,bench_load_end_ns,11694.8
tcu_part,bench_load_start_ns,114.1
tcu_part,bench_merge_rate_pct,100
tcu_part,cell_area_um2,2973.84
tcu_part,core_area_um2,9308.28
tcu_part,die_area_um2,9735.65
tcu_part,excepted_endpoints,0
tcu_part,exceptions,2
tcu_part,hold_slack_ns,0.010794
tcu_part,period_ns,0.909
tcu_part,power_mw,68.7535
tcu_part,setup_slack_ns,0.045762
tcu_part,synth_cells,17450
tcu_part,timed_endpoints,18692
tcu_part,wire_length_um,153015
