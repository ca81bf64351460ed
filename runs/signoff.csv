name,figure,value
afs,bench_cycles_per_output,32
afs,cell_area_um2,790979
afs,core_area_um2,7.48433e+06
afs,die_area_um2,7.60122e+06
afs,excepted_endpoints,20772
afs,exceptions,16
afs,hold_slack_ns,0.178009
afs,max_delays_ns,12
afs,period_ns,12.345
afs,power_mw,173.766
afs,setup_slack_ns,0.324647
afs,synth_cells,62919
afs,timed_endpoints,63308
afs,wire_length_um,5.59006e+06
afs_eco,bench_cycles_per_output,32
afs_eco,cell_area_um2,808682
afs_eco,core_area_um2,7.48433e+06
afs_eco,die_area_um2,7.60122e+06
afs_eco,eco_cells_changed,0
afs_eco,excepted_endpoints,20312
afs_eco,exceptions,16
afs_eco,hold_slack_ns,0.205114
afs_eco,max_delays_ns,12
afs_eco,period_ns,12.345
afs_eco,power_mw,172.937
afs_eco,setup_slack_ns,0.294051
afs_eco,synth_cells,61508
afs_eco,timed_endpoints,61838
afs_eco,wire_length_um,5.55415e+06
