name,figure,value
tcu,bench_load_end_ns,11694.8
tcu,bench_load_start_ns,114.1
tcu,bench_merge_rate_pct,100
tcu,cell_area_um2,2086.84
tcu,core_area_um2,53527
tcu,die_area_um2,54039
tcu,excepted_endpoints,88
tcu,exceptions,18
tcu,hold_slack_ns,0.005558
tcu,max_delays_ns,1.409
tcu,period_ns,0.909
tcu,power_mw,105.008
tcu,setup_slack_ns,0.044302
tcu,synth_cells,8755
tcu,timed_endpoints,15646
tcu,wire_length_um,156287
tcu_part,aspect_ratio,1.38835
tcu_part,bench_load_end_ns,11694.8
tcu_part,bench_load_start_ns,114.1
tcu_part,bench_merge_rate_pct,100
tcu_part,cell_area_um2,2927.65
tcu_part,core_area_um2,9237.96
tcu_part,die_area_um2,9663.7
tcu_part,excepted_endpoints,0
tcu_part,exceptions,2
tcu_part,hold_slack_ns,0.006145
tcu_part,period_ns,0.909
tcu_part,power_mw,20.3447
tcu_part,setup_slack_ns,0.041481
tcu_part,synth_cells,15748
tcu_part,timed_endpoints,18838
tcu_part,wire_length_um,142374
tcu_rev2,bench_load_end_ns,11694.8
tcu_rev2,bench_load_start_ns,114.1
tcu_rev2,bench_merge_rate_pct,100
tcu_rev2,cell_area_um2,2088.85
tcu_rev2,core_area_um2,53527
tcu_rev2,die_area_um2,54039
tcu_rev2,excepted_endpoints,88
tcu_rev2,exceptions,18
tcu_rev2,hold_slack_ns,0.005339
tcu_rev2,max_delays_ns,1.409
tcu_rev2,period_ns,0.909
tcu_rev2,power_mw,105.014
tcu_rev2,setup_slack_ns,0.043677
tcu_rev2,synth_cells,8768
tcu_rev2,timed_endpoints,15650
tcu_rev2,wire_length_um,157123
