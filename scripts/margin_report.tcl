# Functional setup margin by group

# Load the ss corner alone, as the sign-off does in each of its sessions. The port budgets'
# reference pin is chosen over every corner that is loaded.
set ::env(FLOW_CORNER) ss
source flow/setup.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set flow_dir $::env(STAGE_DIR)
}
set stage 08_final
set report $flow_dir/$stage.margins.txt
file delete $report

# Load the routed stage on its extracted wires at ss. A missing SPEF stops the report, because
# placement estimates would give other figures under the same heading.
set spef $flow_dir/$stage.ss.spef
if {![file exists $flow_dir/$stage.odb] || ![file exists $spef]} {
  error "margin report: $flow_dir/$stage.odb or $spef is missing"
}
set ::clock_tree_built 1
load_stage $stage
read_spef -corner ss $spef
read_constraints
puts "margin report: $flow_dir/$stage.odb with $spef, functional mode at ss"

# Find the flops and SRAMs
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
set flops {}
foreach cell [all_registers -edge_triggered] {
  if {![get_property $cell is_macro]} {
    lappend flops $cell
  }
}
if {![llength $srams] || ![llength $flops]} {
  error "margin report: [llength $srams] SRAMs and [llength $flops] flops found"
}

# Ports of one direction that match each pattern
proc port_group {patterns direction} {
  set found {}
  foreach pattern $patterns {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {![llength $ports]} {
      error "margin report: no $direction port matches $pattern"
    }
    lappend found {*}$ports
  }
  return $found
}

# Groups: name, start points and end points (empty for any)
set groups [list \
  reg_reg [list -from $flops -to $flops] \
  sram_reg [list -from $srams -to $flops] \
  reg_sram [list -from $flops -to $srams] \
  in_sdi [list -from [port_group {sdi0_* sdi1_*} input]] \
  in_fs [list -from [port_group {fs_*} input]] \
  in_slip [list -from [port_group {slip_*} input]] \
  in_emb [list -from [port_group {emb_*} input]] \
  in_reg [list -from [port_group {reg_req reg_write reg_addr* reg_wdata*} input]] \
  out_fs [list -to [port_group {fs_*} output]] \
  out_emb [list -to [port_group {emb_*} output]] \
  out_reg [list -to [port_group {reg_ack reg_rdata*} output]] \
  scan_in [list -from [port_group {scan_in*} input]] \
  scan_out [list -to [port_group {scan_out*} output]] \
  all {}]

# Find the worst setup path of each group
set_mode func
set lines {}
foreach {name selection} $groups {
  set paths [find_timing_paths {*}$selection -path_delay max -scenes ss -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "margin report: no timed path in group $name"
  }
  set path [lindex $paths 0]
  set slack [format %.3f [get_property $path slack]]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  lappend lines [list $name $slack $start $end]
  puts [format "margin report: %-9s %8s  %s -> %s" $name $slack $start $end]
}

# Write one line a group
set file [open $report w]
foreach line $lines {
  puts $file [join $line " "]
}
close $file
puts "margin report: [llength $lines] groups in $report"
