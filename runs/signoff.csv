name,figure,value
afs,bench_cycles_per_output,32
afs,cell_area_um2,845431
afs,core_area_um2,7.48433e+06
afs,die_area_um2,7.60122e+06
afs,excepted_endpoints,21392
afs,exceptions,16
afs,hold_slack_ns,0.201016
afs,max_delays_ns,12
afs,period_ns,12.345
afs,power_mw,175.22
afs,setup_slack_ns,0.621959
afs,synth_cells,65526
afs,timed_endpoints,65150
afs,wire_length_um,5.67044e+06
afs_eco,bench_cycles_per_output,32
afs_eco,cell_area_um2,845431
afs_eco,core_area_um2,7.48433e+06
afs_eco,die_area_um2,7.60122e+06
afs_eco,eco_cells_changed,0
afs_eco,excepted_endpoints,21414
afs_eco,exceptions,16
afs_eco,hold_slack_ns,0.204211
afs_eco,max_delays_ns,12
afs_eco,period_ns,12.345
afs_eco,power_mw,175.258
afs_eco,setup_slack_ns,0.621069
afs_eco,synth_cells,66393
afs_eco,timed_endpoints,65172
afs_eco,wire_length_um,5.71917e+06
