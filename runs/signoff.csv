name,figure,value
tcu,bench_load_end_ns,11694.8
tcu,bench_load_start_ns,114.1
tcu,bench_merge_rate_pct,100
tcu,cell_area_um2,1934.52
tcu,core_area_um2,53527
tcu,die_area_um2,54039
tcu,excepted_endpoints,88
tcu,exceptions,18
tcu,hold_slack_ns,0.008146
tcu,max_delays_ns,1.409
tcu,period_ns,0.909
tcu,power_mw,115.498
tcu,setup_slack_ns,0.022231
tcu,synth_cells,8817
tcu,timed_endpoints,15602
tcu,wire_length_um,144601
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
