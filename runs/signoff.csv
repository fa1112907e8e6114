name,figure,value
anatase_ltc,bench_burst_latency_cycles,65535
anatase_ltc,bench_burst_set_drops,117
anatase_ltc,bench_event_latency_cycles,12
anatase_ltc,bench_lane_words_per_cycle,16
anatase_ltc,bench_overflow_words,0
anatase_ltc,cell_area_um2,24080.6
anatase_ltc,core_area_um2,57561.7
anatase_ltc,die_area_um2,59695.7
anatase_ltc,die_aspect,1.48733
anatase_ltc,excepted_endpoints,8596
anatase_ltc,exceptions,23
anatase_ltc,hold_slack_ns,0.004231
anatase_ltc,max_delays_ns,0.8
anatase_ltc,period_ns,0.888889
anatase_ltc,power_mw,71.3405
anatase_ltc,setup_slack_ns,0.00721
anatase_ltc,synth_cells,128895
anatase_ltc,timed_endpoints,133440
anatase_ltc,wire_length_um,1.36858e+06
