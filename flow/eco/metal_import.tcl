# Toulonet-AFS metal-only ECO: the spliced layout as a database

source flow/setup.tcl
set flow_dir build/eco/flow
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_views/$sram_master.lef
read_def $flow_dir/eco_6_route.def
write_db $flow_dir/eco_6_route.odb
puts "saved $flow_dir/eco_6_route.odb"
