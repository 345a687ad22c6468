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
chabazite_g2,cell_area_um2,766502
chabazite_g2,core_area_um2,2.82209e+06
chabazite_g2,die_area_um2,2.8737e+06
chabazite_g2,excepted_endpoints,1114
chabazite_g2,exceptions,20
chabazite_g2,hold_slack_ns,0.074807
chabazite_g2,max_delays_ns,13.611
chabazite_g2,period_ns,6.944
chabazite_g2,power_mw,93.442
chabazite_g2,setup_slack_ns,0.590637
chabazite_g2,synth_cells,38841
chabazite_g2,timed_endpoints,51220
chabazite_g2,wire_length_um,2.16989e+06
chabazite_g3,bench_latency_cycles,91
chabazite_g3,bench_samples_per_kcycle,1000
chabazite_g3,cell_area_um2,840902
chabazite_g3,core_area_um2,3.15554e+06
chabazite_g3,die_area_um2,3.21011e+06
chabazite_g3,excepted_endpoints,1114
chabazite_g3,exceptions,20
chabazite_g3,hold_slack_ns,0.047987
chabazite_g3,max_delays_ns,13.611
chabazite_g3,period_ns,6.944
chabazite_g3,power_mw,100.307
chabazite_g3,setup_slack_ns,0.943105
chabazite_g3,synth_cells,43461
chabazite_g3,timed_endpoints,55010
chabazite_g3,wire_length_um,2.51547e+06
chabazite_lp,bench_latency_cycles,91
chabazite_lp,bench_samples_per_kcycle,1000
chabazite_lp,cell_area_um2,766642
chabazite_lp,core_area_um2,2.82209e+06
chabazite_lp,die_area_um2,2.8737e+06
chabazite_lp,excepted_endpoints,1116
chabazite_lp,exceptions,20
chabazite_lp,hold_slack_ns,0.07096
chabazite_lp,max_delays_ns,12.25
chabazite_lp,period_ns,6.25
chabazite_lp,power_mw,74.5194
chabazite_lp,setup_slack_ns,0.330363
chabazite_lp,synth_cells,38055
chabazite_lp,timed_endpoints,51586
chabazite_lp,wire_length_um,2.18744e+06
chabazite_s160,bench_latency_cycles,91
chabazite_s160,bench_samples_per_kcycle,1000
chabazite_s160,cell_area_um2,765332
chabazite_s160,core_area_um2,2.82209e+06
chabazite_s160,die_area_um2,2.8737e+06
chabazite_s160,excepted_endpoints,1114
chabazite_s160,exceptions,20
chabazite_s160,hold_slack_ns,0.069977
chabazite_s160,max_delays_ns,12.25
chabazite_s160,period_ns,6.25
chabazite_s160,power_mw,99.5617
chabazite_s160,setup_slack_ns,0.324571
chabazite_s160,synth_cells,39262
chabazite_s160,timed_endpoints,51220
chabazite_s160,wire_length_um,2.16563e+06
