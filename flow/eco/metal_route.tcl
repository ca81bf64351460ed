# Toulonet-AFS metal-only ECO: routing the changed nets

# The router moves neighbouring nets when it routes a change, and a metal-only change has no
# cell left to repair a path that this slows. So the changed nets are routed in a scratch
# session of their own, in which every other net's wiring is held as special wiring, and
# their wiring is then spliced into the bound design. The session starts from the DEF, since
# the held wiring is rebuilt there.
source flow/setup.tcl
set_thread_count 4
set flow_dir build/eco/flow
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_views/$sram_master.lef
read_def $flow_dir/eco_5_bind.def
set block [ord::get_db_block]

# Read the changed nets
set changed [dict create]
set file [open $flow_dir/eco_changed_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: no net $name"
  }
  dict set changed $name 1
}
close $file
puts "eco route: [dict size $changed] changed nets"

# Hold every other routed net: its wires become special wires, which the router keeps
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set box [$shape getBox]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "eco route: [llength $held] nets held"

# Route the changed nets, globally with the base's layer adjustments, then in detail
set_routing_layers -signal met1-met5 -clock met3-met5
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.2
set_global_routing_layer_adjustment met5 0.2
global_route -congestion_report_file $flow_dir/eco_6_route.congestion.rpt -verbose
set drc_report $flow_dir/eco_6_route.drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# Count antenna and DRC faults on the changed nets
set antennas [check_antennas -report_file $flow_dir/eco_6_route.antenna.rpt]
puts "eco route: $antennas antenna violations"
detailed_route -check_only -output_drc $drc_report
set file [open $drc_report]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "eco route: $drc_report holds no violation that this script can read"
}
puts "eco route: $violations DRC violations"

# Drop the held wiring, so that the DEF holds the changed nets' wiring alone
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $flow_dir/eco_6_scratch.def
if {$antennas || $violations} {
  error "eco route: $antennas antenna and $violations DRC violations on the changed nets"
}
