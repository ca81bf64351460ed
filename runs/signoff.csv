name,figure,value
afs,bench_cycles_per_output,32
afs,cell_area_um2,688087
afs,core_area_um2,7.48433e+06
afs,die_area_um2,7.60122e+06
afs,excepted_endpoints,19030
afs,exceptions,16
afs,hold_slack_ns,0.17234
afs,max_delays_ns,12
afs,period_ns,12.345
afs,power_mw,168.582
afs,setup_slack_ns,0.042179
afs,synth_cells,54594
afs,timed_endpoints,58651
afs,wire_length_um,4.74135e+06
afs_eco,bench_cycles_per_output,32
afs_eco,cell_area_um2,688977
afs_eco,core_area_um2,7.48433e+06
afs_eco,die_area_um2,7.60122e+06
afs_eco,eco_cells_changed,145
afs_eco,excepted_endpoints,19074
afs_eco,exceptions,16
afs_eco,hold_slack_ns,0.114728
afs_eco,max_delays_ns,12
afs_eco,period_ns,12.345
afs_eco,power_mw,168.653
afs_eco,setup_slack_ns,0.047789
afs_eco,synth_cells,54854
afs_eco,timed_endpoints,58717
afs_eco,wire_length_um,4.76626e+06
