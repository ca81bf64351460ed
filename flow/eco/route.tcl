# Toulonet-AFS ECO detailed route

source flow/setup.tcl
set_thread_count 4
set ::clock_tree_built 1
set flow_dir build/eco/flow
load_stage eco_5_grt
propagate_clocks

# Route the changed nets in detail around the wires that stay
set drc_report $flow_dir/eco_6_route.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Repair antennas and route again, up to three rounds, since rerouted long nets can break the
# ratios again
set antennas [check_antennas -report_file $flow_dir/eco_6_route.antenna.rpt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  puts "eco route: $antennas antenna violations, repair round $round"
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $flow_dir/eco_6_route.antenna.rpt]
}
puts "eco route: $antennas antenna violations left"

# Count what the router's checker still finds
detailed_route -check_only -output_drc $drc_report
set file [open $drc_report]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "eco route: $drc_report holds no violation that this script can read"
}
puts "eco route: $violations DRC violations left"

save_stage eco_6_route
