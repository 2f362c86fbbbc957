name,figure,value
htt,bench_latency_cycles,4104
htt,bench_power_from_ns,730185
htt,bench_power_to_ns,934905
htt,bench_words_per_kcycle,500
htt,cell_area_um2,922292
htt,core_area_um2,6.20146e+06
htt,die_area_um2,1.07999e+07
htt,excepted_endpoints,32078
htt,exceptions,17
htt,hold_slack_ns,0.009883
htt,max_delays_ns,10
htt,period_ns,10
htt,power_mw,217.778
htt,setup_slack_ns,-0.753898
htt,synth_cells,30122
htt,timed_endpoints,74500
htt,wire_length_um,4.70138e+06
