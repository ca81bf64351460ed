# Toulonet-AFS layout setup

set_thread_count 8

set design afs
set flow_dir build/flow
set netlist build/synth/afs.v
file mkdir $flow_dir

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Run-time copies of the SRAM views: the LEF with gate areas on the inputs, and the Liberty
# without the 0.04 ns limit on the address and mask pins
set sram_views build/kit

# Corners, each with the SRAM's typical view. A timing view for hand-off is written with its
# own corner alone loaded, because with several loaded the fast view takes slow delays.
set corners {ss tt ff}
if {[info exists ::env(FLOW_CORNER)]} {
  set corners $::env(FLOW_CORNER)
}
set corner_libs {
  ss sky130_fd_sc_hd__ss_100C_1v60
  tt sky130_fd_sc_hd__tt_025C_1v80
  ff sky130_fd_sc_hd__ff_n40C_1v95
}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $pdk_ref/sky130_fd_sc_hd/lib/[dict get $corner_libs $corner].lib
  read_liberty -corner $corner $sram_views/${sram_master}_TT_1p8V_25C.lib
}

# Cells barred from repair and the tree. and2_0 broke npc.2 against cells in the next row in
# the routed GDS of final-6.
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__and2_0
}

# Repair margins in ns. The sign-off's timer read the routed paths of final-5 up to 0.32 ns
# slower on setup and 0.18 ns faster on hold than the layout tool, so repair keeps that much
# in hand.
set setup_margin 0.3
set hold_margin 0.2

# A saved stage with its constraints, wire values, routing layers and padding, and the tool's own
# settings from the hook that FLOW_HOOK names. conb_1 keeps a site free on each side, because
# abutting some cells breaks npc.2.
proc load_stage {name} {
  upvar #0 flow_dir flow_dir dont_use_cells dont_use_cells platform_dir platform_dir
  read_db $flow_dir/$name.odb
  set_mode func
  read_sdc constraints/func.sdc
  add_shift_mode
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
  set_routing_layers -signal met1-met5 -clock met3-met5
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
  }
}

# Time the shift mode too, at ss and ff. Its reset runs from the port through the synchronizers'
# bypass and its register-port flops take clk through the test clock mux, so repair must see both.
proc add_shift_mode {} {
  upvar #0 corners corners corner_libs corner_libs sram_master sram_master
  read_sdc -mode shift constraints/shift.sdc
  foreach corner {ss ff} {
    if {$corner ni $corners} continue
    define_scene shift_$corner -mode shift -liberty [list [dict get $corner_libs $corner] ${sram_master}_TT_1p8V_25C_lib]
  }
  set_mode func
}

# Read both modes' constraints again once wires are loaded. The port budgets' reference pin is
# chosen when the constraints are read, as the register nearest the mean clock arrival, and chosen
# on bare pin loads it sat 0.22 ns earlier than the sign-off's, so that input paths read 0.2 ns
# better than at the sign-off (scan_in[0] on final-18).
proc read_constraints {} {
  set_mode func
  read_sdc constraints/func.sdc
  read_sdc -mode shift constraints/shift.sdc
  propagate_clocks
}

# Clocks propagated in both modes once the tree is built
proc propagate_clocks {} {
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Masters that hold no logic, such as taps and fill, which netlists for equivalence and
# simulation leave out
proc physical_masters {} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $physical || [$master isBlock]} continue
    set logic 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set logic 1
        break
      }
    }
    if {!$logic} {
      lappend physical $name
    }
  }
  return $physical
}

# Late arrival of the rising core clock at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return $late
}

# Worst hold slack at a corner, over every path group
proc worst_hold {corner} {
  with_output_to_variable text [list report_checks -path_delay min -scenes $corner -group_path_count 1 \
    -format slack_only -digits 3]
  set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
  set values [lmap {line value} $slacks { set value }]
  if {![llength $values]} {
    error "no hold slack at $corner"
  }
  return [tcl::mathfunc::min {*}$values]
}

# Timing of a stage: setup at ss, hold at ss and ff, limits, the worst paths and the area
proc report_stage {name} {
  upvar #0 flow_dir flow_dir
  set report $flow_dir/$name.timing.txt
  report_worst_slack -max -digits 3 > $report
  report_tns -max -digits 3 >> $report
  set file [open $report a]
  foreach corner {ss ff shift_ss shift_ff} {
    puts $file "worst hold slack $corner [format %.3f [worst_hold $corner]]"
  }
  close $file
  report_design_area >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes ss >> $report
  report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -format end -digits 3 >> $report
  report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -format end -digits 3 >> $report
  report_checks -path_delay max -scenes ss -group_path_count 3 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 >> $report
  set file [open $report]
  set summary [lrange [split [read $file] \n] 0 6]
  close $file
  puts "$name: [join $summary {, }]"
}

# Extract the routed wires for each corner with its own rules (max RC at ss, min at ff), keep a
# SPEF of each and time the corner on it. Extraction drops the router's patches, so a stage is
# saved before this.
proc extract_corners {name} {
  upvar #0 flow_dir flow_dir corners corners
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  foreach corner $corners {
    set rc [dict get {ss max tt nom ff min} $corner]
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $flow_dir/$name.$corner.spef
    read_spef -corner $corner $flow_dir/$name.$corner.spef
    if {$corner in {ss ff}} {
      read_spef -corner shift_$corner $flow_dir/$name.$corner.spef
    }
  }
}

# Database and a DEF for the sign-off's early check
proc save_stage {name} {
  upvar #0 flow_dir flow_dir
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
  puts "saved $flow_dir/$name.odb"
}
