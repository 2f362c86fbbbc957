name,figure,value
htt,bench_latency_cycles,4105
htt,bench_power_from_ns,730195
htt,bench_power_to_ns,934905
htt,bench_words_per_kcycle,500
htt,cell_area_um2,933369
htt,core_area_um2,6.20244e+06
htt,die_area_um2,1.08013e+07
htt,excepted_endpoints,41780
htt,exceptions,18
htt,hold_slack_ns,0.029997
htt,max_delays_ns,25
htt,period_ns,10
htt,power_mw,221.227
htt,setup_slack_ns,-0.331575
htt,synth_cells,29999
htt,timed_endpoints,75991
htt,wire_length_um,4.6213e+06
