name,figure,value
afs,bench_cycles_per_output,32
afs,cell_area_um2,704718
afs,core_area_um2,7.48433e+06
afs,die_area_um2,7.60122e+06
afs,excepted_endpoints,19052
afs,exceptions,16
afs,hold_slack_ns,0.204446
afs,max_delays_ns,12
afs,period_ns,12.345
afs,power_mw,169.101
afs,setup_slack_ns,0.879369
afs,synth_cells,54656
afs,timed_endpoints,58652
afs,wire_length_um,4.81638e+06
afs_eco,bench_cycles_per_output,32
afs_eco,cell_area_um2,705609
afs_eco,core_area_um2,7.48433e+06
afs_eco,die_area_um2,7.60122e+06
afs_eco,eco_cells_changed,156
afs_eco,excepted_endpoints,19096
afs_eco,exceptions,16
afs_eco,hold_slack_ns,0.204446
afs_eco,max_delays_ns,12
afs_eco,period_ns,12.345
afs_eco,power_mw,169.179
afs_eco,setup_slack_ns,0.566635
afs_eco,synth_cells,54935
afs_eco,timed_endpoints,58718
afs_eco,wire_length_um,4.84776e+06
