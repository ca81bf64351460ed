# Toulonet-AFS spare cells

# Groups of spare cells, placed after global placement, for later fixes by a change of metal
# and vias alone. A field group stands at each point of a 300 um grid, or up to 140 um from it
# where an SRAM covers the point. Dense
# groups, which add a set flop and more buffers, stand about 50 um apart where late changes of
# the control logic land: the south band round csr and reg_port, and round the sequencer and
# slip_ctrl.
set spare_field {
  sdfrtp_1 2 nand2_2 4 nor2_2 4 inv_2 2 mux2_2 2 xnor2_2 2 a21oi_2 2 o21ai_2 2
  buf_4 2 dlygate4sd3_1 1 diode_2 2
}
set spare_dense [concat $spare_field {sdfstp_1 1 buf_4 4 buf_8 1}]

# The south band's dense groups are sized from a trial binding of the guard change, with room
# for a second change of its size: the change bound 171 gates, 11 flops and 58 slew buffers there,
# and about one spare in five had a pin under other nets' met1, which the base leaves free: a met1
# blockage over an open output, even a small one in the pin's middle, broke the spacing of the
# tie nets at the inputs beside it. The trial's antenna repair took spare diodes 300 um and more
# away, so groups hold two diodes and band groups four.
set spare_band {
  sdfrtp_1 2 sdfstp_1 1 nand2_2 8 nor2_2 6 inv_2 4 mux2_2 4 xnor2_2 2 a21oi_2 4 o21ai_2 4
  buf_4 6 buf_8 1 dlygate4sd3_1 1 diode_2 4
}
set spare_field_pitch 300
set spare_field_clearance 30
set spare_dense_clearance 20

# Dense points in um: the south band below the coefficient SRAM, round csr and reg_port, then
# the sequencer and slip_ctrl
set spare_dense_points {}
foreach x {1225 1275 1325 1375 1425 1475 1525 1575 1625 1675} {
  foreach y {50 100} {
    lappend spare_dense_points [list $x $y $spare_band]
  }
}
foreach x {1300 1400 1500 1600} {
  foreach y {1300 1600} {
    lappend spare_dense_points [list $x $y $spare_dense]
  }
}
foreach x {1400 1600 1800 2000} {
  lappend spare_dense_points [list $x 2180 $spare_dense]
}

# Register-side spare flops, on the register port's clock and reset, in the dense groups
# nearest reg_port
set spare_port_groups 2

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep points off the SRAMs and their channels
proc spare_point_free {x y clearance} {
  upvar #0 block block dbu dbu core core
  set margin [expr {round($clearance * $dbu)}]
  if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin ||
      $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} {
    return 0
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin &&
        $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 0
    }
  }
  return 1
}

# Trace a net back through buffers to the net that its first non-buffer driver drives
proc spare_root_net {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Clock and reset nets of the base flops that a spare flop copies: ungated clk with the core
# reset, or the register port's clock with its reset
set clock_net [[$block findBTerm clk] getNet]
set port_mux [$block findInst u_port_clock_mux.u_mux]
set port_clock_net [[$port_mux findITerm X] getNet]
set reset_roots {}
foreach {kind flop} {core u_core_reset.second_stage port u_reg_port.u_port_reset.second_stage} {
  set inst [$block findInst "$flop\$_DFF_PN0_"]
  if {$inst eq "NULL"} {
    error "spares: no reset synchronizer $flop"
  }
  # Placement can buffer the synchronizer's output, so look through buffers to the muxes.
  set roots {}
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match *mux2* $master]} {
        lappend roots [[$load findITerm X] getNet]
      } elseif {[regexp {__(buf|clkbuf)_\d+$} $master]} {
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  if {[llength $roots] != 1} {
    error "spares: [llength $roots] reset muxes behind $flop"
  }
  dict set reset_roots $kind [lindex $roots 0]
}

# Base flops of each kind with their places
set base_flops {core {} port {}}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdfrtp_* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  set reset [[$inst findITerm RESET_B] getNet]
  if {$clock eq "NULL" || $reset eq "NULL"} continue
  set root [spare_root_net $reset]
  foreach kind {core port} wanted [list $clock_net $port_clock_net] {
    if {$clock eq $wanted && $root eq [dict get $reset_roots $kind]} {
      set box [$inst getBBox]
      dict lappend base_flops $kind [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $reset]
    }
  }
}
foreach kind {core port} {
  puts "spares: [llength [dict get $base_flops $kind]] base flops on the $kind clock and reset"
  if {![llength [dict get $base_flops $kind]]} {
    error "spares: no base flop on the $kind clock and reset"
  }
}

# Reset net of the nearest base flop of a kind
proc spare_reset_net {kind x y} {
  upvar #0 base_flops base_flops
  set best ""
  set best_distance 0
  foreach flop [dict get $base_flops $kind] {
    lassign $flop fx fy net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Create one group: a tie cell, gates tied low with open outputs and dont_touch, and flops on
# the clock and reset of their kind with D tied low. The scan stitch connects SCD and SCE.
set enable_net [[$block findBTerm scan_en] getNet]
set spare_cells 0
proc spare_group {name x y cells port_flops} {
  upvar #0 block block clock_net clock_net port_clock_net port_clock_net enable_net enable_net spare_cells spare_cells
  set db [ord::get_db]
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_lo]
  [$tie findITerm LO] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set kinds {}
  set counts {}
  foreach {type count} $cells {
    for {set index 0} {$index < $count} {incr index} {
      set function [regsub {_\d+$} $type ""]
      dict incr counts $function
      lappend kinds [list $type [expr {[dict get $counts $function] - 1}] core]
    }
  }
  for {set index 0} {$index < $port_flops} {incr index} {
    lappend kinds [list sdfrtp_1 $index port]
  }
  set offset 0
  foreach kind $kinds {
    lassign $kind type index clock
    set master [$db findMaster sky130_fd_sc_hd__$type]
    if {$master eq "NULL"} {
      error "spares: no master sky130_fd_sc_hd__$type"
    }
    set function [regsub {_\d+$} $type ""]
    set cell_name ${name}_${function}_$index
    if {$clock eq "port"} {
      set cell_name ${name}_${function}_port$index
    }
    set inst [odb::dbInst_create $block $master $cell_name]
    incr offset
    set row [expr {$offset % 6}]
    set column [expr {$offset / 6}]
    $inst setLocation [expr {$x + ($column - 3) * 10000}] [expr {$y + ($row - 3) * 2720}]
    $inst setPlacementStatus PLACED
    incr spare_cells
    if {[string match sdf* $type]} {
      set net [expr {$clock eq "port" ? $port_clock_net : $clock_net}]
      [$inst findITerm CLK] connect $net
      set reset_pin [expr {[string match sdfst* $type] ? "SET_B" : "RESET_B"}]
      [$inst findITerm $reset_pin] connect [spare_reset_net $clock $x $y]
      [$inst findITerm D] connect $low
      [$inst findITerm SCE] connect $enable_net
      set output [odb::dbNet_create $block ${cell_name}_q]
      [$inst findITerm Q] connect $output
      [$inst findITerm SCD] connect $output
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
}

# Field groups on the grid
set pitch [expr {round($spare_field_pitch * $dbu)}]
set groups 0
set field 0
set field_points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set found {}
    foreach step {0 50 100 140} {
      foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
        set px [expr {$x + round($dx * $step * $dbu)}]
        set py [expr {$y + round($dy * $step * $dbu)}]
        if {[spare_point_free $px $py $spare_field_clearance]} {
          set found [list $px $py]
          break
        }
      }
      if {[llength $found]} break
    }
    if {![llength $found]} continue
    set crowded 0
    foreach point $field_points {
      if {abs([lindex $point 0] - [lindex $found 0]) < $pitch / 2 && abs([lindex $point 1] - [lindex $found 1]) < $pitch / 2} {
        set crowded 1
      }
    }
    if {$crowded} continue
    lappend field_points $found
    spare_group [format spare_f%02d $field] {*}$found $spare_field 0
    incr field
  }
}

# Dense groups, the register-side flops in those nearest reg_port
set port_centre [[$block findInst u_port_clock_mux.u_mux] getLocation]
set dense_points {}
foreach point $spare_dense_points {
  lassign $point x y cells
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set distance [expr {abs($x - [lindex $port_centre 0]) + abs($y - [lindex $port_centre 1])}]
  lappend dense_points [list $x $y $distance $cells]
}
set near_port [lrange [lsort -integer -index 2 $dense_points] 0 [expr {$spare_port_groups - 1}]]
set dense 0
foreach point $dense_points {
  lassign $point x y distance cells
  if {![spare_point_free $x $y $spare_dense_clearance]} {
    error "spares: dense point [expr {$x / $dbu}] [expr {$y / $dbu}] is not free"
  }
  set port_flops [expr {$point in $near_port ? 1 : 0}]
  spare_group [format spare_d%02d $dense] $x $y $cells $port_flops
  incr dense
}
puts "spares: $field field groups and $dense dense groups, $spare_cells cells"
