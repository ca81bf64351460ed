# Toulonet-AFS constraints of one mode

# The constraints are written as they resolve on the final layout, so that the port budgets
# name the register whose clock arrival is the block's mean (FLOW_MODE: func or shift).
source flow/setup.tcl
set mode $::env(FLOW_MODE)

# Revision: the folder of its final layout and its hand-off folder
set flow_dir $::env(VIEW_SOURCE)
set handoff_dir $::env(VIEW_DIR)
file mkdir $handoff_dir

set ::clock_tree_built 1
read_db $flow_dir/08_final.odb
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner [lindex $corners 0] $flow_dir/08_final.[lindex $corners 0].spef

write_sdc $handoff_dir/afs_$mode.sdc
puts "mode view: wrote $handoff_dir/afs_$mode.sdc"
