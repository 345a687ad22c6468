name,figure,value
chabazite,bench_latency_cycles,91
chabazite,bench_samples_per_kcycle,1000
chabazite,cell_area_um2,747765
chabazite,core_area_um2,2.82209e+06
chabazite,die_area_um2,2.8737e+06
chabazite,excepted_endpoints,1096
chabazite,exceptions,19
chabazite,hold_slack_ns,0.061852
chabazite,max_delays_ns,13.611
chabazite,period_ns,6.944
chabazite,power_mw,92.4861
chabazite,setup_slack_ns,0.729862
chabazite,synth_cells,38721
chabazite,timed_endpoints,28789
chabazite,wire_length_um,2.09459e+06
