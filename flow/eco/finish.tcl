# Toulonet-AFS ECO final layout

source flow/setup.tcl
set_thread_count 4
set ::clock_tree_built 1
set flow_dir build/eco/flow
load_stage eco_6_route
propagate_clocks

# Fill the rows again
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect

# Write the netlist without fill and taps
set physical [physical_masters]
write_verilog -remove_cells $physical $flow_dir/08_final.v

save_stage 08_final

extract_corners 08_final
read_constraints
report_stage 08_final
