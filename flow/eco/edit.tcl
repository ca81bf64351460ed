# Toulonet-AFS ECO edits

source flow/setup.tcl
source flow/scan.tcl
set_thread_count 4
set ::clock_tree_built 1

# Open the base's final layout, then keep every ECO stage apart from it
load_stage 08_final
propagate_clocks
set flow_dir build/eco/flow
file mkdir $flow_dir
set patch_file $flow_dir/patch.txt
set block [ord::get_db_block]
set db [ord::get_db]

# Record the base cells, their places and masters
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Clear the fill, and open an incremental global route over the edits
remove_fillers
global_route -start_incremental

# Read the patch
set file [open $patch_file]
set lines [split [string trim [read $file]] \n]
close $file
puts "eco: [llength $lines] lines in $patch_file"

# Create the nets and cells of the copied cones
set new_flops {}
set clock_roots [dict create]
foreach line $lines {
  set words [lassign $line operation]
  switch $operation {
    net {
      set name [lindex $words 0]
      if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name is already in the base"
      }
      odb::dbNet_create $block $name
    }
    cell - flop {
      lassign $words name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "eco: cannot create $name of $master_name"
      }
      odb::dbInst_create $block $master $name
      if {$operation eq "flop"} {
        lappend new_flops $name
      }
    }
    connect {
      lassign $words name pin net_name
      set net [$block findNet $net_name]
      set iterm [[$block findInst $name] findITerm $pin]
      if {$net eq "NULL" || $iterm eq "NULL"} {
        error "eco: cannot connect $name/$pin to $net_name"
      }
      $iterm connect $net
      touch $net
    }
    clock {
      lassign $words name driver pin inversions
      dict set clock_roots $name [list $driver $pin $inversions]
    }
  }
}

# Rewire the changed inputs of base cells
set rewired 0
foreach line $lines {
  set words [lassign $line operation]
  if {$operation ne "rewire"} continue
  lassign $words name pin net_name
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: cannot rewire $name/$pin to $net_name"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  incr rewired
}
puts "eco: [llength [dict keys $clock_roots]] new flops, $rewired pins rewired"

# Swap the new flops for their scan twins, as the base's floorplan did
set swapped [swap_scan_flops]
if {$swapped != [llength $new_flops]} {
  error "eco: $swapped flops swapped, where [llength $new_flops] are new"
}
save_stage eco_1_cones

# Sweep the gates that read nothing now, and their antenna diodes
set removed [dict create]
foreach line $lines {
  set words [lassign $line operation]
  if {$operation eq "remove"} {
    dict set removed [lindex $words 0] 1
  }
}
set swept 0
foreach name [dict keys $removed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    touch $net
    if {[$iterm isOutputSignal]} {
      foreach reader [$net getITerms] {
        set master [[$reader getInst] getMaster]
        if {$reader ne $iterm && ![$reader isOutputSignal] && ![string match *diode* [$master getName]]} {
          if {![dict exists $removed [[$reader getInst] getName]]} {
            error "eco: $name still drives [[$reader getInst] getName]"
          }
        }
      }
    }
  }
  odb::dbInst_destroy $inst
  incr swept
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "eco: $swept cells swept"
save_stage eco_2_sweep

# Place each new cell at the mean of the placed cells on its nets, a few rounds so that a chain
# of new cells settles between its ends
proc is_new {inst} {
  return [expr {![dict exists $::base_cells [$inst getName]]}]
}
set new_cells {}
foreach inst [$block getInsts] {
  if {[is_new $inst]} {
    lappend new_cells $inst
  }
}
set placed [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 200} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[is_new $other_inst] && ![dict exists $placed [$other_inst getName]]} continue
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $new_cells]} {
  error "eco: [expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}
puts "eco: [llength $new_cells] new cells placed beside their loads"
save_stage eco_3_place

# Connect each new flop to the leaf clock net of its nearest neighbour with the same clock source.
# The source is traced past buffers and inverters, and a clock gate may be a clone (NAME_1).
proc clock_source {net} {
  set inversions 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {![llength $ports]} {
        return [list <none> [$net getName] $inversions]
      }
      return [list <port> [[lindex $ports 0] getName] [expr {$inversions % 2}]]
    }
    set master [[$driver getInst] getMaster]
    set name [$master getName]
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $name]} {
      incr inversions
    } elseif {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$} $name]} {
      return [list [[$driver getInst] getName] [[$driver getMTerm] getName] [expr {$inversions % 2}]]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc same_source {wanted found} {
  lassign $wanted driver pin inversions
  lassign $found found_driver found_pin found_inversions
  if {$pin ne $found_pin || $inversions != $found_inversions} {
    return 0
  }
  set length [string length $driver]
  return [expr {$driver eq $found_driver || ([string equal -length $length $driver $found_driver]
    && [regexp {^_\d+$} [string range $found_driver $length end]])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Base flops by distance from a point
proc nearest_flops {x y} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[is_new $inst] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    lassign [centre $inst] fx fy
    lappend found [list $inst [expr {abs($fx - $x) + abs($fy - $y)}]]
  }
  return [lmap item [lsort -integer -index 1 $found] {lindex $item 0}]
}

# Hang each new flop on the leaf net whose buffer stands nearest to it, among the leaves of its
# nearest flops, with at most two new flops on a leaf, since a leaf's buffer was sized for the
# flops that it had and the frozen tree may not be resized. On final-19, six new flops on the
# leaf of the nearest flop gave its pins 179 ps of slew at tt, and two on each such leaf still
# 171 ps, over the sign-off's 150 ps.
set leaf_new_limit 2
set leaf_reach [expr {75 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set leaf_new [dict create]
set sources [dict create]
foreach name $new_flops {
  set inst [$block findInst $name]
  set wanted [dict get $clock_roots $name]
  lassign [centre $inst] x y
  set candidates {}
  foreach neighbour [lrange [nearest_flops $x $y] 0 199] {
    set net [[$neighbour findITerm CLK] getNet]
    if {![dict exists $sources [$net getName]]} {
      dict set sources [$net getName] [clock_source $net]
    }
    if {[dict exists $leaf_new [$net getName]] && [dict get $leaf_new [$net getName]] >= $leaf_new_limit} continue
    if {![same_source $wanted [dict get $sources [$net getName]]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [centre [$driver getInst]] driver_x driver_y
    lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net $neighbour]
  }
  if {![llength $candidates]} {
    error "eco: no flop near $name on the clock of [lindex $wanted 0]"
  }
  lassign [lindex [lsort -integer -index 0 $candidates] 0] distance leaf neighbour
  [$inst findITerm CLK] connect $leaf
  dict incr leaf_new [$leaf getName]
  touch $leaf
  puts "eco: $name on leaf clock net [$leaf getName], beside [$neighbour getName], [expr {$distance / 1000}] um from its buffer"

  # Move the flop towards the leaf's buffer until it stands within the reach of the leaf's own
  # flops, since the new flops, placed at the middle of their loads, stood 200 to 260 um from the
  # nearest leaf buffer on final-19
  if {$distance > $leaf_reach} {
    lassign [centre [[$leaf getFirstOutput] getInst]] driver_x driver_y
    set share [expr {1.0 - double($leaf_reach) / $distance}]
    set box [$inst getBBox]
    set new_x [expr {int($x + ($driver_x - $x) * $share) - [$box getDX] / 2}]
    set new_y [expr {int($y + ($driver_y - $y) * $share) - [$box getDY] / 2}]
    $inst setLocation $new_x $new_y
    puts "eco: $name moved to [expr {$leaf_reach / 1000}] um from the buffer of [$leaf getName]"
  }
}

# The scan_en branch of the nearest scan flop whose branch driver is larger than size 1. A
# clkbuf_1 branch of ten enables that took two new flops read 1.525 ns of slew at ss on final-19
# (at most 1.5), and repair on placement estimates had not seen it.
proc enable_branch {inst} {
  foreach neighbour [nearest_flops {*}[centre $inst]] {
    if {![string match sky130_fd_sc_hd__sdf* [[$neighbour getMaster] getName]]} continue
    set net [[$neighbour findITerm SCE] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {_1$} [[[$driver getInst] getMaster] getName]]} continue
    return $net
  }
  error "eco: no scan_en branch near [$inst getName]"
}

# Stitch each new flop into the nearest chain, ahead of the nearest rising-edge core flop, so
# that falling-edge flops still lead and every chain still ends where it did. Its scan enable
# joins a nearby branch of the scan_en tree.
foreach name $new_flops {
  set inst [$block findInst $name]
  set next ""
  foreach neighbour [nearest_flops {*}[centre $inst]] {
    set master [[$neighbour getMaster] getName]
    if {![string match sky130_fd_sc_hd__sdf* $master] || [string match *sdf??n_* $master]} continue
    if {[behind_clock_mux $neighbour]} continue
    set next $neighbour
    break
  }
  if {$next eq ""} {
    error "eco: no scan flop near $name"
  }
  set chain_net [[$next findITerm SCD] getNet]
  set data [$inst findITerm SCD]
  touch [$data getNet]
  $data disconnect
  $data connect $chain_net
  set output [[$inst findITerm Q] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $output
  set enable [$inst findITerm SCE]
  touch [$enable getNet]
  $enable disconnect
  $enable connect [enable_branch $inst]
  foreach net [list $chain_net $output [$enable getNet]] {
    touch $net
  }
  puts "eco: $name stitched ahead of [$next getName]"
}

# Trace and write the chain lengths, which the scan flush checks. A chain passes through port
# buffers and the hold buffers that repair put between its flops.
proc next_in_chain {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach port [$current getBTerms] {
      if {[string match scan_out* [$port getName]]} {
        lappend found [$port getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|inv|clkinv)\w*_\d+$} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_file [open $flow_dir/eco_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    set found [next_in_chain $net]
    if {[llength $found] != 1} {
      error "eco: chain $chain leads to [llength $found] places after $length flops: [lmap item $found {expr {[string match scan_out* $item] ? $item : [$item getName]}}]"
    }
    set item [lindex $found 0]
    if {$item eq "scan_out\[$chain\]"} break
    if {[string match scan_out* $item] || $length > 20000} {
      error "eco: chain $chain ends on $item after $length flops"
    }
    set net [[$item findITerm Q] getNet]
    incr length
  }
  puts $chain_file "chain $chain $length"
  puts "eco: chain $chain has $length flops"
}
close $chain_file
save_stage eco_4_stitch

# Lock every base cell before the repair, whose legalizer would otherwise shift a base cell that
# it upsizes, and its neighbours
set locked {}
foreach inst [$block getInsts] {
  if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair slew and load on the new nets, then again with scan_en and scan_mode free, as the base's
# global routing stage does, because each new flop joins a branch of the scan_en tree. Without the
# second pass 13 scan enable pins read 1.525 ns of slew at ss on final-19 (at most 1.5).
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Delay the inputs of new flops that come within the hold margin, reset pins included, with
# one delay cell a net at the flops, up to three deep. The base's paths keep the hold margin
# that their own repair gave them, so a general hold repair, which would add buffers on them
# at placement estimates, is left out.
set hold_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set hold_cells 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set short [dict create]
  foreach inst [$block getInsts] {
    if {![is_new $inst] || ![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} continue
      set pin [sta::db_to_sta_pin $iterm]
      set hold [get_property $pin slack_min]
      if {$hold eq "INF" || $hold >= $hold_margin} continue
      if {[get_property $pin slack_max] < $setup_margin + 1.0} {
        puts "eco: [get_full_name $pin] misses the hold margin ($hold ns), but has too little setup slack to delay"
        continue
      }
      dict lappend short [[$iterm getNet] getName] $pin
    }
  }
  if {![dict size $short]} break
  dict for {net pins} $short {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [centre [[sta::sta_to_db_pin $pin] getInst]] pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $pins])}]
      set y [expr {$y + $pin_y / double([llength $pins])}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $hold_delay_cell -load_pins $pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_hold -net_name eco_hold
    incr hold_cells
    puts "eco: hold round $round, delay cell ahead of [llength $pins] pins of $net"
  }
}
puts "eco: $hold_cells delay cells for hold at the new flops"

# Legalize the new cells
detailed_placement

# Repair slew and load on the new logic once it is legal, with every base cell and every net
# between base cells held. Placement estimates read the new long nets at about 60% of their
# routed load, so the margins are wide: on final-20 a nor2_1 of the guard's compare drove 0.07 pF
# at 1.88 ns after routing. Setup repair is left out, because it also removed buffers that this
# repair had just inserted.
set held_cells {}
foreach inst $locked {
  lappend held_cells [$inst getName]
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set joins_new 0
  foreach iterm [$net getITerms] {
    if {[is_new [$iterm getInst]]} {
      set joins_new 1
      break
    }
  }
  if {!$joins_new} {
    lappend held_nets [$net getName]
  }
}
set held_cells [get_cells $held_cells]
set held_nets [get_nets $held_nets]
set_dont_touch $held_cells
set_dont_touch $held_nets
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 40
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 40 -cap_margin 40
set_case_analysis 0 [get_ports {scan_en scan_mode}]
unset_dont_touch $held_nets
unset_dont_touch $held_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Count what changed against the base, touching the nets of every new cell
proc count_changes {} {
  global block base_cells added moved resized
  set added 0
  set moved 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
      incr added
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      continue
    }
    lassign [dict get $base_cells $name] x y master
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
      incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
  }
}
count_changes
puts "eco: $added cells added, $moved moved, $resized resized, $swept removed"

# Route the touched nets again, the leaf clock nets of the new flops among them
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $flow_dir/eco_5_grt.congestion.rpt

# Repair slew and load on the new logic a third time, on the global routes, which follow the
# detours round the SRAMs that placement estimates miss: on final-21 an o21ai_0 of the guard
# drove 2.09 ns of slew after routing to a flop 76 um away. Base cells and nets stay held.
global_route -start_incremental
set_dont_touch $held_cells
set_dont_touch $held_nets
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
unset_dont_touch $held_nets
unset_dont_touch $held_cells
set locked {}
foreach inst [$block getInsts] {
  if {![is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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
global_route -end_incremental -congestion_report_file $flow_dir/eco_5_grt.congestion.rpt

# Count again for the record
count_changes
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    incr rerouted
  }
}
puts "eco: after the repair on global routes, $added cells added, $moved moved, $resized resized, $swept removed"
puts "eco: $rerouted nets routed again"
set file [open $flow_dir/eco_counts.txt w]
puts $file "added $added\nmoved $moved\nresized $resized\nremoved $swept\nrerouted $rerouted"
close $file

estimate_parasitics -global_routing
report_stage eco_5_grt
save_stage eco_5_grt
