# Toulonet-AFS final layout

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 07_route
propagate_clocks

# Route again the nets at a met4 hole that the sign-off's DRC found in final-36 (rule m4.7, under
# 0.2 um2 between net5804's L and the end of net432 on the same track), which the router's own
# check does not see
set block [ord::get_db_block]
global_route -start_incremental
foreach name {net5804 net432} {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "finish: $name routed again"
  }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/08_final.drc.rpt -droute_end_iter 64 -verbose 1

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
