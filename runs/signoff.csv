name,figure,value
mlse_lane,bench_ber_ppm,251
mlse_lane,bench_burst_switch_cycles,10
mlse_lane,bench_cycles,3815
mlse_lane,bench_decisions_per_cycle,64
mlse_lane,bench_decisions_per_word,64
mlse_lane,cell_area_um2,7510.92
mlse_lane,core_area_um2,163262
mlse_lane,die_area_um2,165060
mlse_lane,excepted_endpoints,984
mlse_lane,exceptions,8
mlse_lane,hold_slack_ns,0.006261
mlse_lane,max_delays_ns,1.25
mlse_lane,period_ns,1.25
mlse_lane,power_mw,271.928
mlse_lane,setup_slack_ns,0.034054
mlse_lane,synth_cells,34927
mlse_lane,timed_endpoints,44106
mlse_lane,wire_length_um,567305
mlse_part,bench_ber_ppm,251
mlse_part,bench_burst_switch_cycles,10
mlse_part,bench_cycles,3815
mlse_part,bench_decisions_per_cycle,64
mlse_part,cell_area_um2,10056.5
mlse_part,core_area_um2,22999.5
mlse_part,die_area_um2,23360.9
mlse_part,excepted_endpoints,0
mlse_part,exceptions,2
mlse_part,hold_slack_ns,0.005253
mlse_part,period_ns,1.25
mlse_part,power_mw,58.6373
mlse_part,setup_slack_ns,0.05196
mlse_part,synth_cells,63101
mlse_part,timed_endpoints,36226
mlse_part,wire_length_um,351773
