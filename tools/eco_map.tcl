# Toulonet-AFS ECO cone on spare gates

# Liberty, cone, netlist to write, top module and the spare gate types from the command line
set spare_cells [lassign $argv cell_lib cone_file mapped_file top]
set_thread_count 4

# Free the spare gate types alone. Patterns of set_dont_use take only * and ?, so every cell is
# barred first and the spare types are freed again.
read_liberty $cell_lib
set_dont_use {*}
unset_dont_use $spare_cells

read_rtl -top $top $cone_file

# Build for speed: the cone's longest path runs from the register port to csr's threshold under
# a 12 ns bound, and spare gates stand further apart than new cells would. At a 1 ns period the
# mapped cone was 11 gates deep and 171 gates, against 15 deep and 146 gates for area.
synthesize -effort max -period 1 -tries 8

report_results
report_cell_usage
write_netlist $mapped_file
