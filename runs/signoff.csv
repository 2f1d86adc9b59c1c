name,figure,value
ctr,bench_cycles_per_sample,6
ctr,bench_mark1_ns,844893
ctr,bench_mark2_ns,1.26493e+06
ctr,cell_area_um2,700963
ctr,core_area_um2,2.51278e+06
ctr,die_area_um2,2.58664e+06
ctr,excepted_endpoints,918
ctr,exceptions,20
ctr,hold_slack_ns,0.029778
ctr,max_delays_ns,48.333
ctr,period_ns,8.333
ctr,power_mw,5.93119
ctr,setup_slack_ns,0.781903
ctr,synth_cells,32241
ctr,timed_endpoints,26523
ctr,wire_length_um,1.91285e+06
