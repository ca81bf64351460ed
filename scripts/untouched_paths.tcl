# Worst setup path that the ECO left untouched

# The ECO's final layout gives its worst path whose every net is untouched by the change; the
# base's gives the same path's slack, for the record
set ::env(FLOW_CORNER) ss
source flow/setup.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set flow_dir $::env(STAGE_DIR)
}
set result $::env(UNTOUCHED_RESULT)
set stage 08_final
set spef $flow_dir/$stage.ss.spef
if {![file exists $flow_dir/$stage.odb] || ![file exists $spef]} {
  error "untouched paths: $flow_dir/$stage.odb or $spef is missing"
}
set ::clock_tree_built 1
load_stage $stage
read_spef -corner ss $spef
read_constraints
set_mode func

if {[info exists ::env(CHANGED_NETS)]} {
  set changed [dict create]
  set file [open $::env(CHANGED_NETS)]
  foreach name [split [string trim [read $file]] \n] {
    dict set changed $name 1
  }
  close $file
  if {![dict size $changed]} {
    error "untouched paths: $::env(CHANGED_NETS) names no net"
  }

  # Walk the worst paths, one an endpoint, to the first whose nets the change left alone
  set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 20000 -endpoint_path_count 1 \
    -sort_by_slack]
  set found {}
  set skipped 0
  foreach path $paths {
    set clean 1
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && [dict exists $changed [get_full_name $net]]} {
        set clean 0
        break
      }
    }
    if {$clean} {
      set found $path
      break
    }
    incr skipped
  }
  if {$found eq ""} {
    error "untouched paths: all [llength $paths] worst paths cross a changed net"
  }
  set start [get_full_name [get_property $found startpoint]]
  set end [get_full_name [get_property $found endpoint]]
  set slack [format %.3f [get_property $found slack]]
  puts "untouched paths: $skipped worse paths cross changed nets"
  puts "untouched paths: ECO $slack ns, $start -> $end"
  set file [open $result w]
  puts $file "$start $end $slack"
  close $file
} else {

  # The same path in the base
  set file [open $result]
  lassign [split [string trim [read $file]]] start end eco_slack
  close $file
  set from [get_pins -quiet $start]
  if {![llength $from]} {
    set from [get_ports -quiet $start]
  }
  if {![llength $from]} {
    set from [get_cells $start]
  }
  set paths [find_timing_paths -from $from -to [get_pins $end] -path_delay max -scenes ss]
  if {![llength $paths]} {
    error "untouched paths: no path from $start to $end in the base"
  }
  set slack [format %.3f [get_property [lindex $paths 0] slack]]
  puts "untouched paths: base $slack ns, ECO $eco_slack ns, $start -> $end"
  set file [open $result a]
  puts $file "base $slack"
  close $file
}
