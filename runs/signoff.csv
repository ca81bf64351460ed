name,figure,value
afs,bench_cycles_per_output,32
afs,cell_area_um2,867317
afs,core_area_um2,7.48433e+06
afs,die_area_um2,7.60122e+06
afs,excepted_endpoints,21980
afs,exceptions,16
afs,hold_slack_ns,0.161225
afs,max_delays_ns,12
afs,period_ns,12.345
afs,power_mw,178.218
afs,setup_slack_ns,0.706291
afs,synth_cells,67127
afs,timed_endpoints,66881
afs,wire_length_um,6.02295e+06
afs_eco,bench_cycles_per_output,32
afs_eco,cell_area_um2,867317
afs_eco,core_area_um2,7.48433e+06
afs_eco,die_area_um2,7.60122e+06
afs_eco,eco_cells_changed,0
afs_eco,excepted_endpoints,22002
afs_eco,exceptions,16
afs_eco,hold_slack_ns,0.162737
afs_eco,max_delays_ns,12
afs_eco,period_ns,12.345
afs_eco,power_mw,178.261
afs_eco,setup_slack_ns,0.673483
afs_eco,synth_cells,67281
afs_eco,timed_endpoints,66903
afs_eco,wire_length_um,6.08962e+06
