# Toulonet-AFS metal-only ECO final layout

source flow/setup.tcl
set_thread_count 4
set ::clock_tree_built 1
set flow_dir build/eco/flow
load_stage eco_6_route
propagate_clocks
check_placement

# Write the netlist without fill and taps
set physical [physical_masters]
write_verilog -remove_cells $physical $flow_dir/08_final.v

save_stage 08_final

extract_corners 08_final
read_constraints
report_stage 08_final
