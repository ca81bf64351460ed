name,figure,value
afs,bench_cycles_per_output,32
afs,cell_area_um2,809839
afs,core_area_um2,7.48433e+06
afs,die_area_um2,7.60122e+06
afs,excepted_endpoints,20280
afs,exceptions,16
afs,hold_slack_ns,0.20562
afs,max_delays_ns,12
afs,period_ns,12.345
afs,power_mw,172.828
afs,setup_slack_ns,0.680439
afs,synth_cells,61346
afs,timed_endpoints,61816
afs,wire_length_um,5.47882e+06
afs_eco,bench_cycles_per_output,32
afs_eco,cell_area_um2,745989
afs_eco,core_area_um2,7.48433e+06
afs_eco,die_area_um2,7.60122e+06
afs_eco,eco_cells_changed,11
afs_eco,excepted_endpoints,19656
afs_eco,exceptions,16
afs_eco,hold_slack_ns,0.202186
afs_eco,max_delays_ns,12
afs_eco,period_ns,12.345
afs_eco,power_mw,173.497
afs_eco,setup_slack_ns,0.523322
afs_eco,synth_cells,55266
afs_eco,timed_endpoints,59972
afs_eco,wire_length_um,5.00985e+06
