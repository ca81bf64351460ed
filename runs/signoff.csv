name,figure,value
afs,bench_cycles_per_output,32
afs,cell_area_um2,685012
afs,core_area_um2,7.48433e+06
afs,die_area_um2,7.60122e+06
afs,excepted_endpoints,19012
afs,exceptions,16
afs,hold_slack_ns,0.162713
afs,max_delays_ns,12
afs,period_ns,12.345
afs,power_mw,170.351
afs,setup_slack_ns,0.112674
afs,synth_cells,54905
afs,timed_endpoints,58646
afs,wire_length_um,4.63254e+06
afs_eco,bench_cycles_per_output,32
afs_eco,cell_area_um2,685725
afs_eco,core_area_um2,7.48433e+06
afs_eco,die_area_um2,7.60122e+06
afs_eco,eco_cells_changed,133
afs_eco,excepted_endpoints,19056
afs_eco,exceptions,16
afs_eco,hold_slack_ns,0.160542
afs_eco,max_delays_ns,12
afs_eco,period_ns,12.345
afs_eco,power_mw,170.416
afs_eco,setup_slack_ns,0.112133
afs_eco,synth_cells,54832
afs_eco,timed_endpoints,58712
afs_eco,wire_length_um,4.65734e+06
