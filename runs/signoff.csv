name,figure,value
sawatch_dpu,bench_cycles_per_tile,7278
sawatch_dpu,bench_worst_tile_cycles,7442
sawatch_dpu,cell_area_um2,511817
sawatch_dpu,core_area_um2,8.56982e+06
sawatch_dpu,die_area_um2,8.63534e+06
sawatch_dpu,excepted_endpoints,1990
sawatch_dpu,exceptions,6
sawatch_dpu,hold_slack_ns,0.103732
sawatch_dpu,max_delays_ns,12.5
sawatch_dpu,period_ns,12.5
sawatch_dpu,power_mw,139.537
sawatch_dpu,setup_slack_ns,0.117135
sawatch_dpu,synth_cells,47757
sawatch_dpu,timed_endpoints,54551
sawatch_dpu,wire_length_um,2.68839e+06
