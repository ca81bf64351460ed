# Toulonet-AFS detailed route

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 06_grt
propagate_clocks

# Route in detail, curing antenna violations on the way
detailed_route -output_drc $flow_dir/07_route.drc.rpt -droute_end_iter 64 -verbose 1

# Repair timing on the extracted wires with the tool's own step, where FLOW_ROUTED_REPAIR names one,
# against port budgets taken on those wires
extract_corners 07_detailed
read_constraints
if {[info exists ::env(FLOW_ROUTED_REPAIR)]} {
  source $::env(FLOW_ROUTED_REPAIR)
}

# Take out one hold buffer on each path that still misses the setup margin, where the path's
# end keeps the whole hold margin, because a buf_1 stage takes under 0.1 ns at ff. The repair
# above keeps such buffers, and scan_in[7] missed setup at the sign-off by 0.012 ns behind two of
# them with 0.25 ns of hold slack (final-13 with the scan_mode repair).
extract_corners 07_repaired
set trim_margin 0.08
set trimmed {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $trim_margin -sort_by_slack] {
  set end [get_property $path endpoint]
  if {[get_property $end slack_min] < $hold_margin} continue
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    if {[regexp {^(hold[0-9]+)/X$} $pin -> inst]
        && [get_property [get_cells $inst] ref_name] eq "sky130_fd_sc_hd__buf_1"} {
      lappend trimmed $inst
      break
    }
  }
}
puts "route: [llength $trimmed] hold buffers taken out on paths under the setup margin"
if {[llength $trimmed]} {
  global_route -start_incremental
  remove_buffers {*}$trimmed
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/07_route.drc.rpt -droute_end_iter 64 -verbose 1
}

# Repair slews on the extracted wires with scan_en and scan_mode free, and route the changed nets
# again. The repair above also times the shift mode, where scan_en switches, and can rebuffer that
# tree after the global-route stage's own repair. In final-30 it left an inv_1 driving nine scan
# enable pins, which the sign-off read at 1.546 ns at ss against the 1.5 ns limit, while this tool,
# with scan_en held at 0, read no slew there.
extract_corners 07_trimmed
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -violators -scenes ss
set masters_before [lmap inst [get_cells *] { get_property $inst ref_name }]
global_route -start_incremental
repair_design -case_ports -slew_margin 20 -cap_margin 10
set masters_after [lmap inst [get_cells *] { get_property $inst ref_name }]
if {$masters_after ne $masters_before} {
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/07_route.drc.rpt -droute_end_iter 64 -verbose 1
  puts "route: slew repair changed the netlist, routed again"
} else {
  global_route -end_incremental
  puts "route: slew repair changed nothing"
}
extract_corners 07_slews

# Split the net of a driver at its largest size by a buffer at the point of its wire farthest
# from both ends. Such a net has been routed round crowded gcells: in final-35 a clkbuf_16 reached
# a load 320 um away over 1.9 mm of wire.
proc split_net {inst} {
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  set net [get_nets -of_objects $output]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] != 1} {
    puts "route: [get_full_name $net] has [llength $loads] loads and is not split"
    return 0
  }
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set ends [lmap pin [list $output [lindex $loads 0]] { [[sta::sta_to_db_pin $pin] getInst] getLocation }]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set best -1
  while {[$shapes next $shape]} {
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set near [tcl::mathfunc::min {*}[lmap end $ends { expr {abs($x - [lindex $end 0]) + abs($y - [lindex $end 1])} }]]
    if {$near > $best} {
      set best $near
      set point [list $x $y]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $point x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name route_split -net_name route_split
  puts [format "route: %s split by a buffer at %.1f %.1f um" [get_full_name $net] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return 1
}

# Size up the drivers of the nets that still break a limit, and route again. A buffer that the
# repair adds is routed round crowded gcells, which it cannot see, and can break the limit
# itself: in final-33 a buf_2 drove a 0.42 pF detour with a 3.2 ns slew. The slew limit is taken
# 7% tighter here, because the sign-off read 1.542 ns on final-34 where this tool read less
# than 1.5 ns.
for {set round 1} {$round <= 3} {incr round} {
  set_max_transition 1.4 [current_design]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -scenes ss}
  set_max_transition 1.5 [current_design]
  puts $text
  set drivers {}
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      lappend drivers [get_cells -of_objects $driver]
    }
  }
  set sized 0
  global_route -start_incremental
  foreach inst [lsort -unique $drivers] {
    set master [get_property $inst ref_name]
    if {![regexp {^(sky130_fd_sc_hd__(?:buf|inv|clkbuf))_(\d+)$} $master -> family size]} {
      puts "route: [get_full_name $inst] ($master) breaks a limit and is not a buffer or inverter"
      continue
    }
    set next [dict get {1 4 2 8 4 8 6 12 8 16 12 16 16 16} $size]
    if {$next == $size} {
      incr sized [split_net $inst]
      continue
    }
    replace_cell $inst ${family}_$next
    puts "route: [get_full_name $inst] sized from $master to ${family}_$next"
    incr sized
  }
  if {!$sized} {
    global_route -end_incremental
    break
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $flow_dir/07_route.drc.rpt -droute_end_iter 64 -verbose 1
  extract_corners 07_slews
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Check antennas, and repair and route again where any are left
set antennas [check_antennas -report_file $flow_dir/07_route.antenna.rpt]
if {$antennas > 0} {
  puts "route: $antennas antenna violations, repairing"
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  detailed_placement
  check_placement
  global_connect
  detailed_route -output_drc $flow_dir/07_route.drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $flow_dir/07_route.antenna.rpt]
}
puts "route: $antennas antenna violations left"

# Count what the router's checker still finds
set drc_report $flow_dir/07_route.drc.rpt
detailed_route -check_only -output_drc $drc_report
set file [open $drc_report]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "route: $drc_report holds no violation that this script can read"
}
puts "route: $violations DRC violations left"
set faults [check_wiring]
puts "route: $faults wiring faults"

save_stage 07_route

extract_corners 07_route
read_constraints
report_stage 07_route
