name,figure,value
banjo_oac,bench_latency_cycles,22
banjo_oac,bench_pixels_per_cycle,4
banjo_oac,cell_area_um2,429037
banjo_oac,core_area_um2,1.13037e+07
banjo_oac,die_area_um2,1.13895e+07
banjo_oac,excepted_endpoints,2948
banjo_oac,exceptions,11
banjo_oac,hold_slack_ns,0.092724
banjo_oac,max_delays_ns,62.299
banjo_oac,period_ns,7.299
banjo_oac,power_mw,288.278
banjo_oac,setup_slack_ns,0.012142
banjo_oac,synth_cells,16880
banjo_oac,timed_endpoints,21576
banjo_oac,wire_length_um,2.34163e+06
banjo_oac-clamp_status,bench_latency_cycles,22
banjo_oac-clamp_status,bench_pixels_per_cycle,4
banjo_oac-clamp_status,cell_area_um2,416871
banjo_oac-clamp_status,core_area_um2,1.13037e+07
banjo_oac-clamp_status,die_area_um2,1.13895e+07
banjo_oac-clamp_status,excepted_endpoints,3438
banjo_oac-clamp_status,exceptions,11
banjo_oac-clamp_status,hold_slack_ns,0.052115
banjo_oac-clamp_status,max_delays_ns,102.598
banjo_oac-clamp_status,period_ns,7.299
banjo_oac-clamp_status,power_mw,287.273
banjo_oac-clamp_status,setup_slack_ns,-0.014656
banjo_oac-clamp_status,synth_cells,18197
banjo_oac-clamp_status,timed_endpoints,21732
banjo_oac-clamp_status,wire_length_um,2.4474e+06
banjo_oac-code_limit,bench_latency_cycles,22
banjo_oac-code_limit,bench_pixels_per_cycle,4
banjo_oac-code_limit,cell_area_um2,416871
banjo_oac-code_limit,core_area_um2,1.13037e+07
banjo_oac-code_limit,die_area_um2,1.13895e+07
banjo_oac-code_limit,excepted_endpoints,3426
banjo_oac-code_limit,exceptions,11
banjo_oac-code_limit,hold_slack_ns,0.060698
banjo_oac-code_limit,max_delays_ns,102.598
banjo_oac-code_limit,period_ns,7.299
banjo_oac-code_limit,power_mw,287.246
banjo_oac-code_limit,setup_slack_ns,0.164155
banjo_oac-code_limit,synth_cells,16783
banjo_oac-code_limit,timed_endpoints,21696
banjo_oac-code_limit,wire_length_um,2.43969e+06
oac_lane,bench_latency_cycles,22
oac_lane,bench_pixels_per_cycle,4
oac_lane,cell_area_um2,919669
oac_lane,core_area_um2,2.25848e+06
oac_lane,die_area_um2,2.29486e+06
oac_lane,excepted_endpoints,1692
oac_lane,exceptions,6
oac_lane,hold_slack_ns,0.064127
oac_lane,max_delays_ns,37.299
oac_lane,period_ns,7.299
oac_lane,power_mw,60.4323
oac_lane,setup_slack_ns,0.186076
oac_lane,synth_cells,52599
oac_lane,timed_endpoints,28997
oac_lane,wire_length_um,2.59829e+06
