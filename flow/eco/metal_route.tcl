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

# Keep the changed nets a spacing clear of the clock trunk's wires. Held as special wiring, the
# trunk loses its double-spacing rule, and on eco-24 a changed net ran 0.68 um beside a trunk
# wire on met4 for about 530 um, which added 51 fF to the trunk. The trunk's long wires on met4
# and met5 are therefore held one spacing wider on each side, which the rule kept free of other
# nets. The short wires at its pins follow the default rule and are held as they are.
proc clear_of {net layer shape} {
  if {[$net getNonDefaultRule] eq "NULL" || [$layer getName] ni {met4 met5}} {
    return 0
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {max([$shape getDX], [$shape getDY]) >= 10 * $dbu}]
}

# Hold every other routed net: its wires become special wires, which the router keeps
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
set widened 0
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
      set layer [$shape getTechLayer]
      set clear [clear_of $net $layer $shape]
      set gap [expr {$clear ? [$layer getSpacing] : 0}]
      incr widened $clear
      odb::dbSBox_create $special $layer [expr {[$shape xMin] - $gap}] [expr {[$shape yMin] - $gap}] \
        [expr {[$shape xMax] + $gap}] [expr {[$shape yMax] + $gap}] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "eco route: [llength $held] nets held, $widened clock trunk wires widened by a spacing"

# Route the changed nets on met1 to met5, then in detail. The held wiring already takes its
# tracks in the global route, so only 10% of each layer is kept in reserve, not the base's 20 to
# 30%. Kept below met5, nets of the south band detoured round the coefficient SRAM: on eco-15 one
# of 138 um between its pins took 2750 um of wire. Antennas on met5, where no bridge can lift a
# wire, go to spare diodes or back to the binding to be split.
set_routing_layers -signal met1-met5 -clock met3-met5
foreach layer {met1 met2 met3 met4 met5} {
  set_global_routing_layer_adjustment $layer 0.1
}
set drc_report $flow_dir/eco_6_route.drc.rpt
proc route_changed {names} {
  global block flow_dir drc_report
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $flow_dir/eco_6_route.congestion.rpt -verbose
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -bridge_antennas


  # Go on from the wires once if violations are left, since a further call may close the route
  if {[drc_count] > 0} {
    puts "eco route: detailed route again"
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -bridge_antennas -or_seed 1
  }
}

# Violations that the router's checker finds on the changed nets, each as its bounding box in
# microns. One between held nets alone comes from their widened copies in this session, since
# their own wiring is not changed, and is left out.
proc changed_violations {} {
  global drc_report changed violation_nets
  set violation_nets {}
  detailed_route -check_only -output_drc $drc_report
  set file [open $drc_report]
  set text [read $file]
  close $file
  set entries [regexp -all -inline {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  set types [regexp -all -line {^\s*violation type} $text]
  if {$types * 6 != [llength $entries] || ($types == 0 && [string trim $text] ne "")} {
    error "eco route: $drc_report holds $types violations, [expr {[llength $entries] / 6}] of them readable"
  }
  set boxes {}
  foreach {match sources x1 y1 x2 y2} $entries {
    set nets [lmap {name net} [regexp -all -inline {net:(\S+)} $sources] { set net }]
    set touched [expr {![llength $nets]}]
    foreach net $nets {
      if {[dict exists $changed $net]} {
        set touched 1
      }
    }
    if {$touched} {
      lappend boxes [list $x1 $y1 $x2 $y2]
      lappend violation_nets {*}$nets
    }
  }
  puts "eco route: [llength $boxes] violations on changed nets, [expr {$types - [llength $boxes]}] between held nets alone"
  return $boxes
}
proc drc_count {} {
  return [llength [changed_violations]]
}
route_changed [dict keys $changed]

# Route the nets of the violations that are left again, and free a held signal net that a changed
# net still meets to route it with them. Its held wire can stand on the only way into a pin of the
# changed net: on the first layout of the new sequencer, a met1 stub of net15302 lay over the
# access to an inverter input on _000990_ in every binding, and once freed the two still met on
# met2 until both were routed again. Clock nets stay held.
for {set round 1} {$round <= 3 && [drc_count] > 0} {incr round} {
  set released {}
  set rerouted {}
  foreach name [lsort -unique $violation_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[dict exists $changed $name]} {
      lappend rerouted $name
      continue
    }
    if {![$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    set held [lsearch -all -inline -not -exact $held $net]
    dict set changed $name 1
    lappend released $name
  }
  if {![llength $released] && ![llength $rerouted]} break
  puts "eco route: round $round routes [llength $rerouted] changed nets again and frees [llength $released] held nets: [join [concat $rerouted $released]]"
  route_changed [concat $rerouted $released]
}

# Where the route does not close, the spares under the violations are written out, so that the
# binding leaves them out in its next attempt. Their pins crowd under held wiring. Bound flops
# keep their spare names and are left off the list, so that a later attempt binds each register
# to the same spare flop.
proc avoid_crowded {} {
  global block flow_dir
  set bound_flops [dict create]
  set file [open $flow_dir/eco_bound_flops.txt]
  foreach line [split [string trim [read $file]] \n] {
    dict set bound_flops [lindex [split $line] 0] 1
  }
  close $file
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set names {}
  foreach area [changed_violations] {
    lassign $area x1 y1 x2 y2
    set x1 [expr {round(($x1 - 1) * $dbu)}]
    set y1 [expr {round(($y1 - 1) * $dbu)}]
    set x2 [expr {round(($x2 + 1) * $dbu)}]
    set y2 [expr {round(($y2 + 1) * $dbu)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
      if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]] &&
          ![dict exists $bound_flops [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
  }

  # Leave out a bound spare on a net of a violation too, since the new wires of the net can run
  # far from the spare itself.
  global violation_nets
  foreach name [lsort -unique $violation_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[string match spare_* $inst_name] && ![string match *_tie $inst_name] &&
          ![dict exists $bound_flops $inst_name]} {
        lappend names $inst_name
      }
    }
  }
  set file [open $flow_dir/eco_avoid.txt a]
  foreach name [lsort -unique $names] {
    puts $file $name
  }
  close $file
  return [llength [lsort -unique $names]]
}
set violations [drc_count]
if {$violations} {
  set avoided [avoid_crowded]
  if {$avoided} {
    error "eco route: $violations DRC violations left, $avoided spares under them written to $flow_dir/eco_avoid.txt"
  }
  error "eco route: $violations DRC violations left, with no spare under them"
}

# Changed nets that break an antenna rule, each with the first pin that the report names under
# it. Held nets are left out: the base checked them, and the trunk's held wires are drawn a
# spacing wider, which inflates their metal area (a branch's start net read over the limit).
proc antenna_nets {} {
  global flow_dir on_top changed
  set count [check_antennas -report_file $flow_dir/eco_6_route.antenna.rpt]
  set file [open $flow_dir/eco_6_route.antenna.rpt]
  set nets [dict create]
  set reported [dict create]
  set on_top [dict create]
  set net ""
  set pin ""
  set layer ""
  foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[string match *VIOLATED* $line] && $net ne ""} {
      dict set reported $net 1
      if {![dict exists $changed $net]} continue
      if {![dict exists $nets $net]} {
        dict set nets $net $pin
      }
      if {$layer eq "met5"} {
        dict set on_top $net 1
      }
    }
  }
  close $file
  if {$count && ![dict size $reported]} {
    error "eco route: $count antenna violations, none read from the report"
  }
  foreach name [dict keys $reported] {
    if {![dict exists $nets $name]} {
      puts "eco route: held net $name reads over an antenna rule with its widened wires, left to the base's check"
    }
  }
  return $nets
}

# The router cures antennas with metal bridges alone, since repeaters would be new cells. Repair
# what is left with spare diodes: the nearest free spare diode within 150 um of the pin that the
# report names joins the net, and the net and its diode's tie net are routed again around the
# other changed nets' wires. Up to two rounds. A diode further away adds wire of its own.
set diodes {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match *diode_2 [[$inst getMaster] getName]]} {
    set net [[$inst findITerm DIODE] getNet]
    if {$net ne "NULL" && [string match spare_*_lo [$net getName]]} {
      lappend diodes $inst
    }
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spare_diodes 0
for {set round 1} {$round <= 2} {incr round} {
  set misses [antenna_nets]
  puts "eco route: antenna round $round, [dict size $misses] nets break a rule"
  if {![dict size $misses]} break

  # A net that breaks the rule on met5, where no bridge reaches, is routed again below it
  if {[dict size $on_top]} {
    puts "eco route: [dict size $on_top] nets routed again below met5: [join [dict keys $on_top] {, }]"
    set_routing_layers -signal met1-met4 -clock met3-met5
    route_changed [dict keys $on_top]
    set_routing_layers -signal met1-met5 -clock met3-met5
    set misses [antenna_nets]
    puts "eco route: antenna round $round, [dict size $misses] nets break a rule below met5"
    if {![dict size $misses]} break
  }
  set rerouted {}
  dict for {name pin} $misses {
    set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    if {$inst eq "NULL"} {
      error "eco route: no cell for pin $pin of net $name"
    }
    lassign [centre $inst] x y
    set best -1
    set best_distance 0
    set index 0
    foreach diode $diodes {
      lassign [centre $diode] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    if {$best < 0 || $best_distance > 150 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
      puts "eco route: $name has no free spare diode within 150 um of $pin"
      continue
    }
    set diode [lindex $diodes $best]
    set diodes [lreplace $diodes $best $best]
    set tie [[$diode findITerm DIODE] getNet]
    $diode setDoNotTouch 0
    $tie setDoNotTouch 0
    [$diode findITerm DIODE] disconnect
    [$diode findITerm DIODE] connect [$block findNet $name]
    $diode setDoNotTouch 1
    $tie setDoNotTouch 1
    if {[$tie isSpecial]} {
      foreach special [$tie getSWires] {
        odb::dbSWire_destroy $special
      }
      $tie clearSpecial
      set held [lsearch -all -inline -not -exact $held $tie]
    }
    dict set changed [$tie getName] 1
    lappend rerouted $name [$tie getName]
    incr spare_diodes
    puts [format "eco route: %s takes %s, %.0f um from %s" $name [$diode getName] \
      [expr {double($best_distance) / [[ord::get_db_tech] getDbUnitsPerMicron]}] $pin]
  }
  if {![llength $rerouted]} break
  route_changed [lsort -unique $rerouted]
}

# Bridge what is left on the detailed routes by a change of layer, then route once more
if {[dict size [antenna_nets]]} {
  repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -ratio_margin 10
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 -bridge_antennas
}
set antennas [dict size [antenna_nets]]
puts "eco route: $spare_diodes spare diodes for antennas, $antennas nets still break a rule"
set violations [drc_count]
puts "eco route: $violations DRC violations"

# Drop the held wiring, so that the DEF holds the changed nets' wiring alone, and write the
# changed nets, the tie nets of the diodes among them
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $flow_dir/eco_6_scratch.def
set file [open $flow_dir/eco_6_changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $file $name
}
close $file
if {$antennas || $violations} {
  set file [open $flow_dir/eco_split.txt a]
  foreach name [dict keys [antenna_nets]] {
    puts $file $name
  }
  close $file
  error "eco route: $antennas antenna and $violations DRC violations on the changed nets, nets written to $flow_dir/eco_split.txt"
}
