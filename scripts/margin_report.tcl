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

# Find the macros, SRAMs and flops. The SRAM's read port has a clock-to-output arc, so
# all_registers returns the SRAMs too, and the timer's is_macro property is false for them
# because their Liberty view does not mark them as macros. The macros are therefore taken from
# the database's block masters.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
foreach sram $srams {
  if {![dict exists $macros [get_full_name $sram]]} {
    error "margin report: SRAM [get_full_name $sram] is not a block in the database"
  }
}
set registers [all_registers -edge_triggered]
set flops {}
foreach cell $registers {
  if {![dict exists $macros [get_full_name $cell]]} {
    lappend flops $cell
  }
}
puts "margin report: [llength $registers] registers, [dict size $macros] macros, [llength $srams] SRAMs,\
  [llength $flops] flops"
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

# Groups: name, start points and end points (empty for any). reg_reg takes every register,
# SRAMs included, as it always has, and flop_flop the standard-cell flops alone.
set groups [list \
  reg_reg [list -from $registers -to $registers] \
  flop_flop [list -from $flops -to $flops] \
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

  # Check that no worst flop-to-flop path touches a macro pin, from the launch on
  if {$name eq "flop_flop"} {
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
          error "margin report: flop_flop path passes macro pin [get_full_name $pin]"
        }
      }
    }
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
