# Toulonet-AFS metal-only ECO: binding to spare cells

source flow/setup.tcl
set_thread_count 4
set ::clock_tree_built 1

# Open the base's final layout, then keep every ECO stage apart from it
load_stage 08_final
propagate_clocks
set flow_dir build/eco/flow
file mkdir $flow_dir
set patch_file $flow_dir/patch_mapped.txt
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Record the base cells by their database ids, which a renamed cell keeps: names, places,
# orientations and masters
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getId] [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName]]
}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Open an incremental global route over the edits
global_route -start_incremental

# Read the patch
set file [open $patch_file]
set lines [split [string trim [read $file]] \n]
close $file
puts "eco: [llength $lines] lines in $patch_file"
set cells [dict create]
set new_nets [dict create]
set connections [dict create]
set clock_roots [dict create]
set rewires {}
set removed {}
foreach line $lines {
  set words [lassign $line operation]
  switch $operation {
    net {
      set name [lindex $words 0]
      if {[$block findNet $name] ne "NULL"} {
        error "eco: net $name is already in the base"
      }
      odb::dbNet_create $block $name
      dict set new_nets $name 1
    }
    cell - flop {
      lassign $words name master
      dict set cells $name [list $operation $master]
    }
    connect {
      lassign $words name pin net
      if {[$block findNet $net] eq "NULL"} {
        error "eco: no net $net for $name/$pin"
      }
      dict set connections $name $pin $net
    }
    clock {
      lassign $words name driver pin inversions
      dict set clock_roots $name [list $driver $pin $inversions]
    }
    rewire {
      lappend rewires $words
    }
    remove {
      lappend removed [lindex $words 0]
    }
    default {
      error "eco: cannot read line '$line'"
    }
  }
}
puts "eco: [dict size $cells] cells and flops, [llength $rewires] rewired pins, [llength $removed] gates that it no longer reads"

# Spare types: a gate binds to a spare of its own master, a flop to a scan flop of its kind of
# any size, since placement's repair resized some spare flops
proc spare_master {master} {
  if {[regexp {^sky130_fd_sc_hd__s?df(rtp|stp)_\d+$} $master -> kind]} {
    return sky130_fd_sc_hd__sdf$kind
  }
  return $master
}

# Free spares by master, each with its place and clock kind. Register-side flops are marked
# in their names.
set free [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match *_tie $name]} continue
  set kind [expr {[string match *_port* $name] ? "port" : "core"}]
  dict lappend free [spare_master [[$inst getMaster] getName]] [list $inst {*}[centre $inst] $kind]
}
dict for {master list} $free {
  puts "eco: [llength $list] free spares of $master"
}

# Drop the spares whose pins the base's met1 wiring has shut in. The changed nets are routed
# while every other net's wiring is held, and the router needs a met1 landing on each pin. The
# tie nets and the nets of rewired pins are routed again, so their wires are free.
set freed [dict create]
foreach entry $rewires {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
    dict set freed [[[$inst findITerm $pin] getNet] getName] 1
  }
  dict set freed $net_name 1
}
set bucket [expr {5 * $dbu}]
set met1 [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match spare_*_lo [$net getName]] || [dict exists $freed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met1"} continue
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    for {set bx [expr {[$shape xMin] / $bucket}]} {$bx <= [$shape xMax] / $bucket} {incr bx} {
      for {set by [expr {[$shape yMin] / $bucket}]} {$by <= [$shape yMax] / $bucket} {incr by} {
        dict lappend met1 $bx,$by $box
      }
    }
  }
}
set clearance [expr {round(0.27 * $dbu)}]
proc point_free {x y} {
  global met1 bucket clearance
  set key [expr {$x / $bucket}],[expr {$y / $bucket}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$x / $bucket + $dx}],[expr {$y / $bucket + $dy}]
      if {![dict exists $met1 $key]} continue
      foreach box [dict get $met1 $key] {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $clearance && $x < $x2 + $clearance && $y > $y1 - $clearance && $y < $y2 + $clearance} {
          return 0
        }
      }
    }
  }
  return 1
}
proc pins_reachable {inst} {
  global dbu
  set step [expr {round(0.17 * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set reachable 0
    if {[$box dx] >= [$box dy]} {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      for {set x [$box xMin]} {$x <= [$box xMax] && !$reachable} {incr x $step} {
        set reachable [point_free $x $y]
      }
    } else {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      for {set y [$box yMin]} {$y <= [$box yMax] && !$reachable} {incr y $step} {
        set reachable [point_free $x $y]
      }
    }
    if {!$reachable} {
      return 0
    }
  }
  return 1
}
set avoided [dict create]
if {[file exists $flow_dir/eco_avoid.txt]} {
  set file [open $flow_dir/eco_avoid.txt]
  foreach name [split [string trim [read $file]] \n] {
    dict set avoided $name 1
  }
  close $file
  puts "eco: [dict size $avoided] spares left out where an earlier attempt's route did not close"
}
set shut 0
dict for {master list} $free {
  set open {}
  foreach spare $list {
    if {[dict exists $avoided [[lindex $spare 0] getName]]} continue
    if {[pins_reachable [lindex $spare 0]]} {
      lappend open $spare
    } else {
      incr shut
    }
  }
  dict set free $master $open
}
puts "eco: $shut spares left out, with a pin under the base's met1 wiring"

# Trace a net back through buffers to the net that its first non-buffer driver drives
proc root_net {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

# Clock kind of a new flop: the clock port with no inversion is the core clock, the register
# port's clock mux is the register side. Anything else has no spare.
proc flop_kind {name} {
  global clock_roots
  lassign [dict get $clock_roots $name] driver pin inversions
  if {$inversions != 0} {
    error "eco: $name is clocked on the falling edge, and no spare flop is"
  }
  if {$driver eq "<port>" && $pin eq "clk"} {
    return core
  }
  if {[string match *u_port_clock_mux* $driver]} {
    return port
  }
  error "eco: $name is clocked from $driver/$pin, and no spare flop is"
}

# Wanted place of each new cell: the mean of the placed pins on its nets, a few rounds, so
# that a chain of new cells settles between its ends
set places [dict create]
proc pin_places {name} {
  global connections places block
  set points {}
  dict for {pin net_name} [dict get $connections $name] {
    set net [$block findNet $net_name]
    foreach iterm [$net getITerms] {
      lappend points [centre [$iterm getInst]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict for {other pins} $connections {
      if {$other eq $name || ![dict exists $places $other]} continue
      dict for {other_pin other_net} $pins {
        if {$other_net eq $net_name} {
          lappend points [dict get $places $other]
        }
      }
    }
  }
  return $points
}
proc settle {} {
  global cells places bound
  for {set round 0} {$round < 8} {incr round} {
    foreach name [dict keys $cells] {
      if {[dict exists $bound $name]} continue
      set points [pin_places $name]
      if {![llength $points]} continue
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0] / double([llength $points])}]
        set y [expr {$y + [lindex $point 1] / double([llength $points])}]
      }
      dict set places $name [list [expr {round($x)}] [expr {round($y)}]]
    }
  }
}

# Nearest free spare of a master and kind to a point
proc nearest_spare {master kind x y} {
  global free
  set best -1
  set best_distance 0
  set index 0
  foreach spare [dict get $free $master] {
    lassign $spare inst sx sy spare_kind
    if {$spare_kind eq $kind} {
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  return [list $best $best_distance]
}

# Fixed pins of each net that a new cell reads or drives: the base's pins, and the base pins
# that the patch rewires onto it
set net_cells [dict create]
dict for {name pins} $connections {
  dict for {pin net_name} $pins {
    dict lappend net_cells $net_name $name
  }
}
set fixed_points [dict create]
foreach net_name [dict keys $net_cells] {
  set points {}
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  dict set fixed_points $net_name $points
}
foreach entry $rewires {
  lassign $entry name pin net_name
  if {[dict exists $fixed_points $net_name]} {
    dict lappend fixed_points $net_name [centre [$block findInst $name]]
  }
}

# Box of a net's pins, the new cells other than one at their bound or wanted places
proc net_box {net_name skip} {
  global fixed_points net_cells places
  set points [dict get $fixed_points $net_name]
  foreach other [dict get $net_cells $net_name] {
    if {$other ne $skip && [dict exists $places $other]} {
      lappend points [dict get $places $other]
    }
  }
  if {![llength $points]} {
    return {}
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Free spare of a master and kind whose place adds least wire to the cell's nets, as half
# perimeters
proc cheapest_spare {name master kind} {
  global free connections
  set boxes {}
  foreach net_name [lsort -unique [dict values [dict get $connections $name]]] {
    set box [net_box $net_name $name]
    if {[llength $box]} {
      lappend boxes $box
    }
  }
  set best -1
  set best_cost 0
  set index 0
  foreach spare [dict get $free $master] {
    lassign $spare inst x y spare_kind
    if {$spare_kind eq $kind} {
      set cost 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set cost [expr {$cost + max(0, $x1 - $x) + max(0, $x - $x2) + max(0, $y1 - $y) + max(0, $y - $y2)}]
      }
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    incr index
  }
  return [list $best $best_cost]
}

# Bind the flops first, each to the nearest free spare flop of its clock and reset, since they
# anchor the cones. Then bind the gates, most connected first, each to the free spare that adds
# least wire. Every path of the change is a one-cycle path of clk.
set bound [dict create]
set flop_names {}
set gate_names {}
dict for {name entry} $cells {
  lassign $entry operation master
  if {![dict exists $free [spare_master $master]]} {
    error "eco: no spare of [spare_master $master] for $name"
  }
  if {$operation eq "flop"} {
    lappend flop_names $name
  } else {
    lappend gate_names $name
  }
}
proc bind_cell {name index cost master} {
  global free bound places dbu
  set spare [lindex [dict get $free $master] $index]
  dict set free $master [lreplace [dict get $free $master] $index $index]
  dict set bound $name [lindex $spare 0]
  dict set places $name [lrange $spare 1 2]
  puts [format "eco: %s bound to %s, adding %.0f um" $name [[lindex $spare 0] getName] [expr {double($cost) / $dbu}]]
}
settle
foreach name $flop_names {
  lassign [dict get $cells $name] operation master
  lassign [dict get $places $name] x y
  lassign [nearest_spare [spare_master $master] [flop_kind $name] $x $y] index distance
  if {$index < 0} {
    error "eco: no free spare of [spare_master $master] left for $name"
  }
  bind_cell $name $index $distance [spare_master $master]
}
while {1} {
  settle
  set choice {}
  set most -1
  foreach name $gate_names {
    if {[dict exists $bound $name]} continue
    set known 0
    foreach net_name [lsort -unique [dict values [dict get $connections $name]]] {
      incr known [llength [dict get $fixed_points $net_name]]
      foreach other [dict get $net_cells $net_name] {
        if {$other ne $name && [dict exists $bound $other]} {
          incr known
        }
      }
    }
    if {$known > $most} {
      set most $known
      set choice $name
    }
  }
  if {$choice eq ""} break
  set master [lindex [dict get $cells $choice] 1]
  lassign [cheapest_spare $choice $master core] index cost
  if {$index < 0} {
    error "eco: no free spare of $master left for $choice"
  }
  bind_cell $choice $index $cost $master
}

# Free a spare's inputs from its group's tie net
proc untie {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_lo [$net getName]]} {
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch 1
      touch $net
    }
  }
}

# A base net that a bound gate reads may have copies behind buffers, which carry the same value.
# The gate takes the copy with a pin nearest to it: on eco-16 the patch read a rate tracker's step
# register 1.9 mm away, where a buffered copy of it ran to csr's read multiplexer.
proc net_distance {net x y} {
  set best -1
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
proc nearest_copy {net inst} {
  lassign [centre $inst] x y
  set best $net
  set best_distance [net_distance $net $x $y]
  set queue [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $queue] && [dict size $seen] < 200} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set buffer [$iterm getInst]
      if {[string match spare_* [$buffer getName]] ||
          ![regexp {__(buf|bufbuf|dlygate\w*|dlymetal\w*)_\d+$} [[$buffer getMaster] getName]]} continue
      set output [[$buffer findITerm X] getNet]
      if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
      dict set seen [$output getName] 1
      lappend queue $output
      set distance [net_distance $output $x $y]
      if {$distance >= 0 && $distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }
  }
  return $best
}
set copies 0

# Connect the bound gates. A bound flop keeps its clock, reset and scan pins, takes its data
# and hands its scan reader to its new output net. It keeps its own name too, because the
# sign-off counts a renamed cell as one removed and one added. The map of bound flops written
# below gives each one's register.
dict for {name inst} $bound {
  lassign [dict get $cells $name] operation master
  untie $inst
  set pins [dict get $connections $name]
  if {$operation eq "flop"} {
    set reset_pin [expr {[dict exists $pins SET_B] ? "SET_B" : "RESET_B"}]
    set wanted [root_net [$block findNet [dict get $pins $reset_pin]]]
    set found [root_net [[$inst findITerm $reset_pin] getNet]]
    if {$wanted ne $found} {
      error "eco: $name is reset from [$wanted getName], its spare [$inst getName] from [$found getName]"
    }
    [$inst findITerm D] connect [$block findNet [dict get $pins D]]
    touch [$block findNet [dict get $pins D]]
    set output [$block findNet [dict get $pins Q]]
    set scan_net [[$inst findITerm Q] getNet]
    foreach iterm [$scan_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm Q] disconnect
    [$inst findITerm Q] connect $output
    touch $output
    if {[llength [$scan_net getITerms]] == 0} {
      if {[$scan_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$scan_net getWire]
      }
      odb::dbNet_destroy $scan_net
    }
    continue
  }
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin for $name"
    }
    set net [$block findNet $net_name]
    if {[$iterm isInputSignal] && ![dict exists $new_nets $net_name]} {
      set net [nearest_copy $net $inst]
      if {[$net getName] ne $net_name} {
        incr copies
        puts "eco: $name/$pin reads [$net getName], a buffered copy of $net_name"
      }
    }
    $iterm connect $net
    touch $net
  }
  $inst setDoNotTouch 1
}

# Rewire the changed inputs of base cells
foreach entry $rewires {
  lassign $entry name pin net_name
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
}

# Leave the gates that the change no longer reads where they are. Their inputs stay on the
# nets that drive them, and their outputs now drive nothing but one another. Tying their inputs
# to the spare groups' tie nets instead routed some 150 nets again, and in a trial left a
# spacing fault among held wires that no binding removed.
set unread 0
foreach name $removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name of the patch's unread gates"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach reader [[$iterm getNet] getITerms] {
      if {[$reader isInputSignal] && [lsearch -exact $removed [[$reader getInst] getName]] < 0} {
        error "eco: $name, which the change no longer reads, still drives [[$reader getInst] getName]"
      }
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      error "eco: $name, which the change no longer reads, still drives a port"
    }
  }
  incr unread
}
puts "eco: [dict size $bound] spares bound, $unread cells left unread in place, $copies inputs on buffered copies"

# Route the touched nets globally
proc route_touched {} {
  global block touched flow_dir
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $flow_dir/eco_5_grt.congestion.rpt
}
route_touched

# Move a pin to another net, past the dont_touch of a bound spare
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $flag
}

# Take the nearest free spare of a master to a point, freed from its tie net
proc take_spare {master x y} {
  global free
  lassign [nearest_spare $master core $x $y] index distance
  if {$index < 0} {
    error "eco: no free spare of $master left"
  }
  set spare [lindex [lindex [dict get $free $master] $index] 0]
  dict set free $master [lreplace [dict get $free $master] $index $index]
  untie $spare
  return $spare
}

# Free spare buffer for a net that misses. Behind a buffer it splits the way to the far loads
# most evenly with the least detour, within 700 um and a detour of a quarter of the way and 30 um.
# Behind any other driver it is the buffer nearest to the driver within 250 um, since on eco-12
# a base gate drove a spare buffer 806 um away at 2.66 ns of slew. A way of more than 1 mm takes
# a buf_8 where one is free, since on eco-17 a buf_4 drove 0.40 pF of a 1.9 mm net. A net that
# an earlier attempt handed back takes a buf_8 first, and may take a buffer off the way by half
# of it and 100 um.
proc splitting_buffer {dx dy x y strong {loose 0}} {
  global free dbu
  set direct [expr {abs($x - $dx) + abs($y - $dy)}]
  set allowed [expr {$loose ? $direct / 2 + 100 * $dbu : $direct / 4 + 30 * $dbu}]
  set masters {sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_4}
  if {$direct <= 1000 * $dbu && !$loose} {
    set masters {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8}
  }
  foreach master $masters {
    set best {}
    set index 0
    foreach spare [dict get $free $master] {
      lassign $spare inst sx sy
      set first [expr {abs($sx - $dx) + abs($sy - $dy)}]
      set second [expr {abs($x - $sx) + abs($y - $sy)}]
      set detour [expr {$first + $second - $direct}]
      if {$strong} {
        set fits [expr {$first < $direct && $first <= 700 * $dbu && $detour <= $allowed}]
        set cost [expr {max($first, $second) + $detour}]
      } else {
        # A net handed back by an earlier attempt may reach twice as far from a weak driver: on
        # final-27 the rate trackers' step[11], read by the guard's copy of the register read
        # multiplexer, had no free spare buffer within 250 um of its inverter.
        set reach [expr {($loose ? 500 : 250) * $dbu}]
        set fits [expr {$first <= min($direct, $reach) && $detour <= 2 * $first + 30 * $dbu}]
        set cost $first
      }
      if {$fits && (![llength $best] || $cost < [lindex $best 1])} {
        set best [list $index $cost]
      }
      incr index
    }
    if {[llength $best]} {
      set spare [lindex [lindex [dict get $free $master] [lindex $best 0]] 0]
      dict set free $master [lreplace [dict get $free $master] [lindex $best 0] [lindex $best 0]]
      untie $spare
      return $spare
    }
  }
  return ""
}

# Time the global routes pessimistically. The changed nets are routed around every other net's
# held wiring and below met5, and on eco-12 the extracted wires read up to
# 1.26 ns slower on the guard's worst path than these estimates at the kit's layer values, with
# slews of up to 2.67 ns where the estimates gave under 1.4 ns. Capacitance counts 1.3 times and
# resistance 1.2 times here.
foreach {layer capacitance resistance} {
  met1 1.72375E-04 8.929e-04 met2 1.36233E-04 8.929e-04 met3 2.14962E-04 1.567e-04
  met4 1.48128E-04 1.567e-04 met5 1.54087E-04 1.781e-05
} {
  set_layer_rc -layer $layer -capacitance [expr {1.3 * $capacitance}] -resistance [expr {1.2 * $resistance}]
}

# Slew and load misses on the touched nets at a tighter limit than the sign-off's 1.5 ns, since
# global routes and spares far from their loads leave less certain wires than placement did
proc electrical_misses {} {
  global block touched
  estimate_parasitics -global_routing
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -scenes ss}
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
      dict set nets [$net getName] 1
    }
  }
  return [dict keys $nets]
}

# Repair slew and load on the touched nets with spare buffers, and split the nets that broke an
# antenna rule in an earlier attempt. A net that misses takes the free spare buffer that best
# splits the way from its driver to its loads more than 100 um away, and those loads move
# behind it.
set_max_transition 1.2 [current_design]
set isolation_stage 0.5
set spare_buffers 0
set split {}
set split_done [dict create]
if {[file exists $flow_dir/eco_split.txt]} {
  set file [open $flow_dir/eco_split.txt]
  set split [lsort -unique [split [string trim [read $file]] \n]]
  close $file
  puts "eco: [llength $split] nets that broke an antenna rule in an earlier attempt are split"
}
for {set round 1} {$round <= 5} {incr round} {
  set misses [electrical_misses]
  foreach name $split {
    if {[$block findNet $name] ne "NULL" && $name ni $misses && ![dict exists $split_done $name]} {
      lappend misses $name
    }
  }
  puts "eco: slew and load round $round, [llength $misses] touched nets miss"
  if {![llength $misses]} break
  global_route -start_incremental
  foreach name $misses {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [centre [$driver getInst]] dx dy
    set far {}
    set x 0.0
    set y 0.0
    set x_min $dx
    set x_max $dx
    set y_min $dy
    set y_max $dy

    # The far loads are those round the farthest one, so that loads on another side of the
    # driver stay on it: on eco-20 a rate tracker's own load went behind a chain of buffers
    # that ran 1 mm the other way to csr
    set farthest {}
    set farthest_distance 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [centre [$iterm getInst]] lx ly
      set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
      if {$distance > $farthest_distance} {
        set farthest [list $lx $ly]
        set farthest_distance $distance
      }
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [centre [$iterm getInst]] lx ly
      if {abs($lx - $dx) + abs($ly - $dy) <= 100 * $dbu} continue
      if {abs($lx - [lindex $farthest 0]) + abs($ly - [lindex $farthest 1]) > $farthest_distance / 2} continue
      lappend far $iterm
      set x [expr {$x + $lx}]
      set y [expr {$y + $ly}]
      set x_min [expr {min($x_min, $lx)}]
      set x_max [expr {max($x_max, $lx)}]
      set y_min [expr {min($y_min, $ly)}]
      set y_max [expr {max($y_max, $ly)}]
    }
    if {![llength $far] && $name in $split} {
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [$iterm isInputSignal]} {
          lappend far $iterm
          lassign [centre [$iterm getInst]] lx ly
          set x [expr {$x + $lx}]
          set y [expr {$y + $ly}]
        }
      }
    }
    if {![llength $far]} {
      puts "eco: $name misses with every load within 100 um of its driver"
      continue
    }
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]
    dict set split_done $name 1
    set strong [regexp {__buf_\d+$} [[[$driver getInst] getMaster] getName]]
    set handed_back [expr {$name in $split}]
    set buffer [splitting_buffer $dx $dy $x $y $strong $handed_back]
    if {$buffer eq "" && $handed_back} {
      set buffer [splitting_buffer $dx $dy $x $y $strong 0]
    }
    # Failing that, a spare buffer beside the driver takes every load with slack to spare. On
    # eco-24 an inv_1 of csr's read decoding, which the change gave more loads, stood at its
    # capacitance limit with its loads round it and no spare buffer on the way to them.
    if {$buffer eq ""} {
      lassign [nearest_spare sky130_fd_sc_hd__buf_4 core $dx $dy] index distance
      set far {}
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        if {[get_property [sta::db_to_sta_pin $iterm] slack_max] < $setup_margin + $isolation_stage} continue
        lappend far $iterm
      }
      if {$index >= 0 && $distance <= 60 * $dbu && [llength $far]} {
        set buffer [take_spare sky130_fd_sc_hd__buf_4 $dx $dy]
      }
    }
    if {$buffer eq ""} {
      puts "eco: $name misses, and no free spare buffer stands between its driver and loads"
      continue
    }
    set output [odb::dbNet_create $block [$buffer getName]_x]
    foreach iterm $far {
      move_pin $iterm $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setDoNotTouch 1
    touch $net
    touch $output
    incr spare_buffers
    lassign [centre $buffer] bx by
    puts [format "eco: %s takes %s at %.0f um from its driver, %d loads behind it" $name [$buffer getName] \
      [expr {(abs($bx - $dx) + abs($by - $dy)) / double($dbu)}] [llength $far]]
  }
  route_touched
}
set_max_transition 1.5 [current_design]

# Repair setup on the change's paths by load isolation: on each path that comes within the setup
# margin, the touched net that drives more than one load takes a spare buffer beside its driver,
# and the loads with slack to spare move behind it. Loads with less slack than the margin and a
# buffer stage stay, because on eco-24 a load of one path's net went behind two buffers in turn
# and its own path then missed by 0.395 ns. Up to three rounds.
proc touched_net_of {pin} {
  global touched block
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || ![dict exists $touched [$net getName]]} {
    return ""
  }
  return $net
}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  set isolated 0
  set done [dict create]
  global_route -start_incremental
  foreach path $paths {
    set points [get_property $path points]
    for {set index 1} {$index < [llength $points]} {incr index} {
      set pin [get_property [lindex $points $index] pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $touched [$net getName]] || [dict exists $done [$net getName]]} continue
      set loads {}
      foreach other [$net getITerms] {
        if {$other eq $iterm || ![$other isInputSignal]} continue
        if {[get_property [sta::db_to_sta_pin $other] slack_max] < $setup_margin + $isolation_stage} continue
        lappend loads $other
      }
      if {[llength $loads] < 1 || [$net getFirstOutput] eq "NULL"} continue
      dict set done [$net getName] 1
      lassign [centre [[$net getFirstOutput] getInst]] dx dy
      lassign [nearest_spare sky130_fd_sc_hd__buf_4 core $dx $dy] index distance
      if {$index < 0 || $distance > 60 * $dbu} continue
      set buffer [take_spare sky130_fd_sc_hd__buf_4 $dx $dy]
      set output [odb::dbNet_create $block [$buffer getName]_x]
      foreach other $loads {
        move_pin $other $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setDoNotTouch 1
      touch $net
      touch $output
      incr spare_buffers
      incr isolated
      puts [format "eco: %s keeps %s and hands %d other loads to %s" [$net getName] [get_full_name $pin] \
        [llength $loads] [$buffer getName]]
    }
  }
  route_touched
  puts "eco: setup round $round, [llength $paths] paths within the margin, $isolated nets isolated"
  if {!$isolated} break
}

# Delay the inputs of bound flops and rewired base pins that come within the hold margin with a
# spare delay cell at each such net, as long as setup allows
estimate_parasitics -global_routing
set hold_target 0.1
set spare_delays 0
set endpoints {}
dict for {name inst} $bound {
  if {[lindex [dict get $cells $name] 0] eq "flop"} {
    lappend endpoints [$inst findITerm D]
  }
}
foreach entry $rewires {
  lassign $entry name pin
  set iterm [[$block findInst $name] findITerm $pin]
  if {[[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] isBlock]} {
    lappend endpoints $iterm
  }
}
global_route -start_incremental
foreach iterm $endpoints {
  set pin [sta::db_to_sta_pin $iterm]
  set hold [get_property $pin slack_min]
  if {$hold eq "INF" || $hold >= $hold_target} continue
  if {[get_property $pin slack_max] < $setup_margin + 1.0} {
    puts "eco: [get_full_name $pin] misses the hold target ($hold ns), but has too little setup slack to delay"
    continue
  }
  lassign [centre [$iterm getInst]] x y
  set delay [take_spare sky130_fd_sc_hd__dlygate4sd3_1 $x $y]
  set net [$iterm getNet]
  set delayed [odb::dbNet_create $block [$delay getName]_x]
  move_pin $iterm $delayed
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  $delay setDoNotTouch 1
  touch $net
  touch $delayed
  incr spare_delays
  puts "eco: [get_full_name $pin] at $hold ns of hold slack, delayed by [$delay getName]"
}
route_touched
puts "eco: $spare_buffers spare buffers and $spare_delays spare delay cells for slew, load and hold"

# Count what changed against the base: a metal-only change adds, removes, moves, resizes and
# renames nothing
set added 0
set moved 0
set resized 0
set renamed {}
set present [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![dict exists $base_cells $id]} {
    incr added
    continue
  }
  dict set present $id 1
  lassign [dict get $base_cells $id] name x y orient master
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getName] ne $name} {
    lappend renamed [list $name [$inst getName] [[$inst getMaster] getName] $x $y $orient]
  }
}
set removed_cells [expr {[dict size $base_cells] - [dict size $present]}]
set rerouted 0
set file [open $flow_dir/eco_changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    puts $file $name
    incr rerouted
  }
}
close $file
puts "eco: $added cells added, $removed_cells removed, $moved moved, $resized resized, [llength $renamed] renamed"
puts "eco: $rerouted nets touched by the change"
if {$added || $removed_cells || $moved || $resized || [llength $renamed]} {
  error "eco: the change is not metal-only"
}

# Spares used and left by type and group kind (field or dense)
set used [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {![dict exists $base_cells $id]} continue
  set base_name [lindex [dict get $base_cells $id] 0]
  if {![regexp {^spare_([fd])\d+_} $base_name -> group] || [string match *_tie $base_name]} continue
  set master [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
  set group [expr {$group eq "f" ? "field" : "dense"}]
  set state left
  if {![$inst isDoNotTouch] && ![string match *sdf* $master]} {
    set state used
  } else {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_lo [$net getName]] &&
          ![string match *sdf* $master]} {
        set state used
      }
    }
    if {[string match *sdf* $master] && [[$inst findITerm D] getNet] ne "NULL" &&
        ![string match spare_*_lo [[[$inst findITerm D] getNet] getName]]} {
      set state used
    }
  }
  dict incr used "$master $group $state"
}
set file [open $flow_dir/eco_counts.txt w]
puts $file "added $added\nmoved $moved\nresized $resized\nremoved $removed_cells\nrenamed [llength $renamed]\ntouched $rerouted"
foreach key [lsort [dict keys $used]] {
  puts $file "spares $key [dict get $used $key]"
}
close $file

# Write each bound flop with its register, master and place
set entries {}
dict for {name inst} $bound {
  if {[lindex [dict get $cells $name] 0] eq "flop"} {
    lappend entries [join [list [$inst getName] $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] " "]
  }
}
set file [open $flow_dir/eco_bound_flops.txt w]
puts $file [join [lsort $entries] \n]
close $file
puts "eco: [llength $entries] bound flops keep their spare names, listed in $flow_dir/eco_bound_flops.txt"
foreach key [lsort [dict keys $used]] {
  puts "eco: spares $key [dict get $used $key]"
}

estimate_parasitics -global_routing
report_stage eco_5_bind
save_stage eco_5_bind
