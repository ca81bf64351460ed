# Toulonet-AFS timing view

# One corner alone is loaded (FLOW_CORNER), and the constraints carry no driving cell, which
# would otherwise count into every arc of the view.
source flow/setup.tcl
set corner [lindex $corners 0]

# Revision: the folder of its final layout and its hand-off folder
set flow_dir $::env(VIEW_SOURCE)
set handoff_dir $::env(VIEW_DIR)
file mkdir $handoff_dir

set ::clock_tree_built 1
read_db $flow_dir/08_final.odb
read_sdc $handoff_dir/views.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $flow_dir/08_final.$corner.spef

write_timing_model -corner $corner -library_name afs_$corner -cell_name afs $handoff_dir/afs_$corner.lib
puts "views: wrote $handoff_dir/afs_$corner.lib"
