# Toulonet-AFS final layout

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 07_route
propagate_clocks

# Fill the gaps in the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement
global_connect

# Write the netlist without fill and taps
set physical [physical_masters]
puts "finish: netlist leaves out [join $physical {, }]"
write_verilog -remove_cells $physical $flow_dir/08_final.v

save_stage 08_final

extract_corners 08_final
read_constraints
report_stage 08_final
