name,figure,value
tcu_part,bench_load_end_ns,11694.8
tcu_part,bench_load_start_ns,114.1
tcu_part,bench_merge_rate_pct,100
tcu_part,cell_area_um2,3050.76
tcu_part,core_area_um2,9237.96
tcu_part,die_area_um2,9663.7
tcu_part,excepted_endpoints,0
tcu_part,exceptions,2
tcu_part,hold_slack_ns,0.011416
tcu_part,period_ns,0.909
tcu_part,power_mw,22.5188
tcu_part,setup_slack_ns,0.016952
tcu_part,synth_cells,17333
tcu_part,timed_endpoints,18724
tcu_part,wire_length_um,149860
