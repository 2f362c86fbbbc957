name,figure,value
htt,bench_latency_cycles,4105
htt,bench_power_from_ns,730195
htt,bench_power_to_ns,934905
htt,bench_words_per_kcycle,500
htt,cell_area_um2,927327
htt,core_area_um2,6.20146e+06
htt,die_area_um2,1.07999e+07
htt,excepted_endpoints,40850
htt,exceptions,18
htt,hold_slack_ns,0.078016
htt,max_delays_ns,25
htt,period_ns,10
htt,power_mw,220.549
htt,setup_slack_ns,0.267097
htt,synth_cells,30207
htt,timed_endpoints,75987
htt,wire_length_um,4.64384e+06
