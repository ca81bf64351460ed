# Toulonet-AFS abstract

source flow/setup.tcl

# Revision: the folder of its final layout and its hand-off folder
set flow_dir $::env(VIEW_SOURCE)
set handoff_dir $::env(VIEW_DIR)
file mkdir $handoff_dir

read_db $flow_dir/08_final.odb
write_abstract_lef -bloat_occupied_layers $handoff_dir/afs.lef
puts "abstract: wrote $handoff_dir/afs.lef"
