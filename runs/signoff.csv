name,figure,value
tcu,bench_load_end_ns,11694.8
tcu,bench_load_start_ns,114.1
tcu,bench_merge_rate_pct,100
tcu,cell_area_um2,1935.35
tcu,core_area_um2,53527
tcu,die_area_um2,54039
tcu,excepted_endpoints,88
tcu,exceptions,18
tcu,hold_slack_ns,0.008262
tcu,max_delays_ns,1.409
tcu,period_ns,0.909
tcu,power_mw,115.552
tcu,setup_slack_ns,0.021325
tcu,synth_cells,8835
tcu,timed_endpoints,15602
tcu,wire_length_um,144245
tcu_part,aspect_ratio,1.38835
tcu_part,bench_load_end_ns,11694.8
tcu_part,bench_load_start_ns,114.1
tcu_part,bench_merge_rate_pct,100
tcu_part,cell_area_um2,3063.42
tcu_part,core_area_um2,9237.96
tcu_part,die_area_um2,9663.7
tcu_part,excepted_endpoints,0
tcu_part,exceptions,2
tcu_part,hold_slack_ns,0.012161
tcu_part,period_ns,0.909
tcu_part,power_mw,22.5188
tcu_part,setup_slack_ns,0.001244
tcu_part,synth_cells,17554
tcu_part,timed_endpoints,18724
tcu_part,wire_length_um,151876
tcu_rev2,bench_load_end_ns,11694.8
tcu_rev2,bench_load_start_ns,114.1
tcu_rev2,bench_merge_rate_pct,100
tcu_rev2,cell_area_um2,1937.9
tcu_rev2,core_area_um2,53527
tcu_rev2,die_area_um2,54039
tcu_rev2,excepted_endpoints,88
tcu_rev2,exceptions,18
tcu_rev2,hold_slack_ns,0.008262
tcu_rev2,max_delays_ns,1.409
tcu_rev2,period_ns,0.909
tcu_rev2,power_mw,115.558
tcu_rev2,setup_slack_ns,0.021124
tcu_rev2,synth_cells,9040
tcu_rev2,timed_endpoints,15606
tcu_rev2,wire_length_um,145125
