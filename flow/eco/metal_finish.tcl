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

# Hand the changed nets that miss a slew or load limit, or that take more than 1.2 ns with their
# load's stage on a path that misses setup, back to the binding to be split, and fail
set changed [dict create]
set file [open $flow_dir/eco_6_changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file
set block [ord::get_db_block]
set split [dict create]
with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -scenes ss}
foreach line [split $text \n] {
  if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin]} continue
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} continue
  set net [[$inst findITerm $pin] getNet]
  if {$net ne "NULL" && [dict exists $changed [$net getName]]} {
    dict set split [$net getName] 1
  }
}
set_mode func
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0 \
    -sort_by_slack] {
  set points [get_property $path points]
  for {set index 1} {$index < [llength $points] - 1} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $changed [$net getName]]} continue

    # Wire and load stage together, from the driver's output to the load's output
    set stage [expr {[get_property [lindex $points [expr {$index + 1}]] arrival] - \
      [get_property [lindex $points [expr {$index - 1}]] arrival]}]
    if {$stage > 1.2} {
      dict set split [$net getName] 1
    }
  }
}
if {[dict size $split]} {
  set file [open $flow_dir/eco_split.txt a]
  foreach name [dict keys $split] {
    puts $file $name
  }
  close $file
  error "eco finish: [dict size $split] changed nets miss a limit or slow a failing path, written to $flow_dir/eco_split.txt"
}
puts "eco finish: no changed net misses a limit or slows a failing path"
