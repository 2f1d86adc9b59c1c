name,figure,value
ctr,bench_cycles_per_sample,6
ctr,bench_mark1_ns,4.6252e+06
ctr,bench_mark2_ns,5.04523e+06
ctr,cell_area_um2,766125
ctr,core_area_um2,2.55086e+06
ctr,die_area_um2,2.62529e+06
ctr,excepted_endpoints,924
ctr,exceptions,20
ctr,hold_slack_ns,0.076813
ctr,max_delays_ns,48.333
ctr,period_ns,8.333
ctr,power_mw,5.28305
ctr,setup_slack_ns,1.13432
ctr,synth_cells,35626
ctr,timed_endpoints,29076
ctr,wire_length_um,2.13784e+06
ctr-eco,bench_cycles_per_sample,6
ctr-eco,bench_mark1_ns,1.26493e+06
ctr-eco,bench_mark2_ns,1.68496e+06
ctr-eco,cell_area_um2,737946
ctr-eco,core_area_um2,2.55086e+06
ctr-eco,die_area_um2,2.62529e+06
ctr-eco,excepted_endpoints,916
ctr-eco,exceptions,20
ctr-eco,hold_slack_ns,0.087609
ctr-eco,max_delays_ns,48.333
ctr-eco,period_ns,8.333
ctr-eco,power_mw,5.97632
ctr-eco,setup_slack_ns,0.86815
ctr-eco,synth_cells,33696
ctr-eco,timed_endpoints,27342
ctr-eco,wire_length_um,2.02473e+06
