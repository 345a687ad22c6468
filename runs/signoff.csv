name,figure,value
chabazite,bench_latency_cycles,91
chabazite,bench_samples_per_kcycle,1000
chabazite,cell_area_um2,750991
chabazite,core_area_um2,2.82209e+06
chabazite,die_area_um2,2.8737e+06
chabazite,excepted_endpoints,1100
chabazite,exceptions,19
chabazite,hold_slack_ns,0.076917
chabazite,max_delays_ns,13.611
chabazite,period_ns,6.944
chabazite,power_mw,93.3595
chabazite,setup_slack_ns,0.678866
chabazite,synth_cells,38843
chabazite,timed_endpoints,28819
chabazite,wire_length_um,2.11641e+06
chabazite_eco,bench_latency_cycles,91
chabazite_eco,bench_samples_per_kcycle,1000
chabazite_eco,cell_area_um2,751428
chabazite_eco,core_area_um2,2.82209e+06
chabazite_eco,die_area_um2,2.8737e+06
chabazite_eco,excepted_endpoints,1114
chabazite_eco,exceptions,20
chabazite_eco,hold_slack_ns,0.029923
chabazite_eco,max_delays_ns,13.611
chabazite_eco,period_ns,6.944
chabazite_eco,power_mw,93.3604
chabazite_eco,setup_slack_ns,0.67922
chabazite_eco,synth_cells,38731
chabazite_eco,timed_endpoints,51211
chabazite_eco,wire_length_um,2.11782e+06
chabazite_g2,bench_latency_cycles,91
chabazite_g2,bench_samples_per_kcycle,1000
chabazite_g2,cell_area_um2,766063
chabazite_g2,core_area_um2,2.82209e+06
chabazite_g2,die_area_um2,2.8737e+06
chabazite_g2,excepted_endpoints,1116
chabazite_g2,exceptions,20
chabazite_g2,hold_slack_ns,0.074155
chabazite_g2,max_delays_ns,13.611
chabazite_g2,period_ns,6.944
chabazite_g2,power_mw,94.6713
chabazite_g2,setup_slack_ns,0.410727
chabazite_g2,synth_cells,38983
chabazite_g2,timed_endpoints,51247
chabazite_g2,wire_length_um,2.12661e+06
chabazite_g3,bench_latency_cycles,91
chabazite_g3,bench_samples_per_kcycle,1000
chabazite_g3,cell_area_um2,846463
chabazite_g3,core_area_um2,3.15554e+06
chabazite_g3,die_area_um2,3.21011e+06
chabazite_g3,excepted_endpoints,1116
chabazite_g3,exceptions,20
chabazite_g3,hold_slack_ns,0.090347
chabazite_g3,max_delays_ns,13.611
chabazite_g3,period_ns,6.944
chabazite_g3,power_mw,99.3181
chabazite_g3,setup_slack_ns,0.67485
chabazite_g3,synth_cells,43315
chabazite_g3,timed_endpoints,55037
chabazite_g3,wire_length_um,2.54497e+06
chabazite_lp,bench_latency_cycles,91
chabazite_lp,bench_samples_per_kcycle,1000
chabazite_lp,cell_area_um2,773553
chabazite_lp,core_area_um2,2.82209e+06
chabazite_lp,die_area_um2,2.8737e+06
chabazite_lp,excepted_endpoints,1118
chabazite_lp,exceptions,20
chabazite_lp,hold_slack_ns,0.061438
chabazite_lp,max_delays_ns,12.25
chabazite_lp,period_ns,6.25
chabazite_lp,power_mw,73.2046
chabazite_lp,setup_slack_ns,0.426286
chabazite_lp,synth_cells,38188
chabazite_lp,timed_endpoints,51613
chabazite_lp,wire_length_um,2.18037e+06
chabazite_s160,bench_latency_cycles,91
chabazite_s160,bench_samples_per_kcycle,1000
chabazite_s160,cell_area_um2,766546
chabazite_s160,core_area_um2,2.82209e+06
chabazite_s160,die_area_um2,2.8737e+06
chabazite_s160,excepted_endpoints,1116
chabazite_s160,exceptions,20
chabazite_s160,hold_slack_ns,0.04752
chabazite_s160,max_delays_ns,12.25
chabazite_s160,period_ns,6.25
chabazite_s160,power_mw,101.418
chabazite_s160,setup_slack_ns,0.386027
chabazite_s160,synth_cells,39213
chabazite_s160,timed_endpoints,51247
chabazite_s160,wire_length_um,2.15541e+06
