# Toulonet-AFS clock tree

source flow/setup.tcl
load_stage 04_place
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Pick the clock cells. The trunk and branches are built of inverters, because at the slow
# corner an inverter stage costs about half of a clock buffer stage.
set root_cell sky130_fd_sc_hd__clkbuf_16
set stage_cell sky130_fd_sc_hd__clkinv_16
set buffer_cell sky130_fd_sc_hd__clkbuf_16

# Set spacings and group sizes
set stage_length [expr {2000 * $dbu}]
set first_length [expr {100 * $dbu}]
set direct_length [expr {1000 * $dbu}]
set branch_gap [expr {400 * $dbu}]
# A tap of 1,740 pins got a fourth tree level and reached 3.705 ns at ss; at most 1,600 pins a
# tap, it was split in two and the latest register came to 3.474 ns.
set tap_size 1600
set tap_span [expr {1000 * $dbu}]
set gate_size 24
set gate_span [expr {150 * $dbu}]
set gate_fanout 8
set lone_size 24
set fanout 4

# Set the balance window and the delay of one clock buffer at the slow corner, in ns
set pad_delay 0.32
set balance_window 0.3

# Find centres, middles and distances in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc middle {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc distance {x1 y1 x2 y2} {
  return [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
}

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

# Set the units' regions aside until the tree is built. A region keeps every other cell out,
# clock cells too, and legalizing pushed clock cells up to 200 um to the regions' edges.
set regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  lappend regions [list [$region getName] [$region getRegionType] [$group getInsts] \
    [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Collect macro outlines with their halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {12 * $dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]

# Find the nearest point outside every macro and inside the core
proc free_spot {x y} {
  upvar #0 macro_boxes macro_boxes core core dbu dbu
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set exits [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
        [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      lassign [lindex [lsort -real -index 0 $exits] 0] gap x y
    }
  }
  set x [expr {int(min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu))}]
  set y [expr {int(min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu))}]
  return [list $x $y]
}

# Find a cell's clock input, and move a pin to another net
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  error "cts: no clock input on [$inst getName]"
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Place a cell centred on a point
proc put {cell x y} {
  lassign [free_spot $x $y] x y
  set box [$cell getBBox]
  $cell setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
  $cell setPlacementStatus PLACED
}

# Add a clock cell at a point, driven from a net, and return its output net
proc add_cell {master net x y name} {
  upvar #0 block block designed_nets designed_nets designed_cells designed_cells
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setSourceType TIMING
  set out [odb::dbNet_create $block ${name}_net]
  [clock_input $cell] connect $net
  [$cell getFirstOutput] connect $out
  put $cell $x $y
  lappend designed_nets $out
  lappend designed_cells $cell
  return $out
}

# Count the inverters between the port and a net
proc turns {net} {
  set count 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match *inv* [[$inst getMaster] getName]]} {
      incr count
    }
    set net [[clock_input $inst] getNet]
  }
  return $count
}

# Find the x at which a path turns upright: the end point's x if the upright run there crosses no
# macro, else the middle of the gap between macros nearest the end point. The SRAMs block met4, so
# an upright clock wire over them is routed round them. The split driver's copies stood below the
# two coefficient SRAMs, and each wire came to 1,650 um after routing against 1,260 um between
# its pins.
proc turn {from_x from_y to_x to_y} {
  upvar #0 macro_boxes macro_boxes
  set low [expr {min($from_y, $to_y)}]
  set high [expr {max($from_y, $to_y)}]
  set spans {}
  foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$y2 > $low && $y1 < $high} {
      lappend spans [list $x1 $x2]
    }
  }
  set merged {}
  set blocked 0
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
    if {$to_x > [lindex $span 0] && $to_x < [lindex $span 1]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    return $to_x
  }
  set best $to_x
  set nearest 1e12
  foreach {gap_low gap_high} [lrange [join $merged] 1 end-1] {
    set middle [expr {($gap_low + $gap_high) / 2}]
    if {$middle >= min($from_x, $to_x) && $middle <= max($from_x, $to_x) && abs($middle - $to_x) < $nearest} {
      set nearest [expr {abs($middle - $to_x)}]
      set best $middle
    }
  }
  return $best
}

# Add repeaters along a path, first along x to the turn, then upright, then along x to the end
# point, one every stage length and none at the end point, and return the net that reaches the
# end point
proc run {net from_x from_y to_x to_y name} {
  upvar #0 stage_length stage_length stage_cell stage_cell
  set turn_x [turn $from_x $from_y $to_x $to_y]
  set corners [list [list $from_x $from_y] [list $turn_x $from_y] [list $turn_x $to_y] [list $to_x $to_y]]
  set length [distance $from_x $from_y $to_x $to_y]
  set segments [expr {max(1, int(ceil($length / double($stage_length))))}]
  for {set segment 1} {$segment < $segments} {incr segment} {
    set along [expr {$length * $segment / double($segments)}]
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
      set leg [distance {*}$start {*}$end]
      if {$along <= $leg} {
        lassign $start x y
        lassign $end end_x end_y
        set x [expr {$x + ($end_x > $x ? 1 : ($end_x < $x ? -1 : 0)) * $along}]
        set y [expr {$y + ($end_y > $y ? 1 : ($end_y < $y ? -1 : 0)) * $along}]
        break
      }
      set along [expr {$along - $leg}]
    }
    set net [add_cell $stage_cell $net $x $y ${name}_$segment]
  }
  return $net
}

# Find the lower corner, width and height of points
proc extent {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  return [list $x_low $y_low [expr {[tcl::mathfunc::max {*}$xs] - $x_low}] [expr {[tcl::mathfunc::max {*}$ys] - $y_low}]]
}

# Split points {x y ...} along the longer side until each part holds at most size points within
# span: at the median while a part holds too many, else at the middle of the side, which parts
# a few far points from the rest
proc partition {points size span} {
  lassign [extent $points] x_low y_low width height
  if {[llength $points] <= $size && max($width, $height) <= $span} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  if {[llength $points] > $size} {
    set cut [expr {[llength $sorted] / 2}]
  } else {
    set limit [expr {$axis ? $y_low + $height / 2 : $x_low + $width / 2}]
    set cut 0
    while {[lindex $sorted $cut $axis] <= $limit} {
      incr cut
    }
  }
  return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [partition [lrange $sorted $cut end] $size $span]]
}

# Merge each part of fewer than least points into the nearest part within span, if the merged
# part stays within size and span. Merged regardless, a 1,295-pin strip took in two scattered
# parts and became a tap of 1,468 pins and 1.4 mm in height, which a tap size of 1,400 left whole.
proc gather {parts least size span} {
  set kept {}
  set small {}
  foreach part $parts {
    if {[llength $part] < $least} {
      lappend small $part
    } else {
      lappend kept $part
    }
  }
  foreach part $small {
    lassign [middle $part] x y
    set best -1
    set nearest $span
    for {set index 0} {$index < [llength $kept]} {incr index} {
      set other [lindex $kept $index]
      set gap [distance $x $y {*}[middle $other]]
      lassign [extent [concat $other $part]] - - width height
      if {$gap <= $nearest && [llength $other] + [llength $part] <= $size && max($width, $height) <= $span} {
        set nearest $gap
        set best $index
      }
    }
    if {$best < 0} {
      lappend kept $part
    } else {
      lset kept $best [concat [lindex $kept $best] $part]
    }
  }
  return $kept
}

# Split points into count parts, each time halving the largest part at its median along its
# longer side
proc divide {points count} {
  set parts [list $points]
  while {[llength $parts] < $count} {
    set largest 0
    for {set index 1} {$index < [llength $parts]} {incr index} {
      if {[llength [lindex $parts $index]] > [llength [lindex $parts $largest]]} {
        set largest $index
      }
    }
    set part [lindex $parts $largest]
    if {[llength $part] < 2} break
    lassign [extent $part] - - width height
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $part]
    set half [expr {[llength $sorted] / 2}]
    set parts [lreplace $parts $largest $largest [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  return $parts
}

# Collect the clock sinks of the port
set root [[$block findBTerm clk] getNet]
set sinks {}
set gates {}
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend sinks [concat [centre [$iterm getInst]] [list $iterm]]
  }
}
set leaves [lmap sink $sinks { lrange $sink 0 1 }]

# Copy each clock gate so that every copy clocks one compact group of the registers behind it
# through one clock buffer beside it, and stands at the leaves as a tap of its own. A gate with
# a two-level tree below it took 1.1 ns at ss. A gate that drove two dozen registers itself
# took 0.6 ns, but gave them a 0.29 ns edge at tt, where the sign-off allows 150 ps.
set taps {}
set gate_leaves {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend registers [concat [centre [$iterm getInst]] [list $iterm]]
      lappend leaves [centre [$iterm getInst]]
    }
  }
  set copy 0
  foreach group [gather [partition $registers $gate_size $gate_span] [expr {$gate_size / 4}] $gate_size $gate_span] {
    if {$copy == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$copy]
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          [$cell findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      set out [odb::dbNet_create $block [$gated getName]_$copy]
      [$cell findITerm GCLK] connect $out
      [$cell findITerm CLK] connect $root
      foreach entry $group {
        move_pin [lindex $entry 2] $out
      }
    }
    lassign [middle $group] x y
    put $cell $x $y
    lappend taps [list $x $y gate $cell [llength $group]]
    incr copy
  }
  puts "cts: clock gate [$gate getName] split into $copy leaf gates"
}

# Put a clock buffer beside each leaf gate to drive its registers
foreach tap $taps {
  lassign $tap x y - cell
  set gated [[$cell findITerm GCLK] getNet]
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] [$cell getName]_leaf]
  $leaf setSourceType TIMING
  set leaf_net [odb::dbNet_create $block [$gated getName]_leaf]
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      move_pin $iterm $leaf_net
    }
  }
  [clock_input $leaf] connect $gated
  [$leaf getFirstOutput] connect $leaf_net
  put $leaf $x $y
  lappend gate_leaves $leaf
}

# Group the other sinks into taps, one for each group of registers as far as the span allows
foreach group [gather [partition $sinks $tap_size $tap_span] [expr {$tap_size / 4}] $tap_size $tap_span] {
  lassign [middle $group] x y
  lappend taps [list $x $y sinks [lmap entry $group { lindex $entry 2 }] [llength $group]]
}
puts "cts: [llength $leaves] clock pins in [llength $taps] taps of [join [lsort -integer [lmap tap $taps { lindex $tap 4 }]] ,]"

# Chain taps within the branch gap of one another into branches, the leaf gates apart from the
# other taps. A leaf gate and its buffer end well before a tap's tree, so the gates share
# branches of their own and stay off the taps' paths. A branch node that carries the true clock
# drives its gates directly, because a tree above ten gates cost four levels. Two register taps
# join only while their pins stay within a tap's size, so that each large group keeps a branch
# of its own. Taps apart from every group of registers (SRAM clock buffers on their own) share
# one more branch.
set branches {}
foreach tap $taps {
  set joined [list $tap]
  set others {}
  foreach branch $branches {
    set near 0
    foreach member $branch {
      if {([lindex $member 2] eq "gate") == ([lindex $tap 2] eq "gate") &&
          [distance {*}[lrange $member 0 1] {*}[lrange $tap 0 1]] <= $branch_gap &&
          ([lindex $tap 2] eq "gate" || [lindex $tap 4] + [lindex $member 4] <= $tap_size)} {
        set near 1
        break
      }
    }
    if {$near} {
      set joined [concat $joined $branch]
    } else {
      lappend others $branch
    }
  }
  set branches [concat $others [list $joined]]
}
set main_branches {}
set apart {}
foreach branch $branches {
  set count [tcl::mathop::+ {*}[lmap tap $branch { lindex $tap 4 }]]
  if {$count < $lone_size && [lindex $branch 0 2] ne "gate"} {
    set apart [concat $apart $branch]
  } else {
    lappend main_branches $branch
  }
}
if {[llength $apart]} {
  lappend main_branches $apart
}
puts "cts: [llength $main_branches] branches of [join [lmap branch $main_branches { llength $branch }] ,] taps"

# Find the split point: of the points whose longest path from the port to a register is least,
# the one farthest from the port, so that the trunk is shared as far as it can be
set port_box [[lindex [[lindex [$root getBTerms] 0] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set sums [lmap point $leaves { expr {[lindex $point 0] + [lindex $point 1]} }]
set differences [lmap point $leaves { expr {[lindex $point 0] - [lindex $point 1]} }]
set sum_high [tcl::mathfunc::max {*}$sums]
set sum_low [tcl::mathfunc::min {*}$sums]
set difference_high [tcl::mathfunc::max {*}$differences]
set difference_low [tcl::mathfunc::min {*}$differences]
set step [expr {10 * $dbu}]
set best {}
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
  for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
    set reach [expr {max($sum_high - $x - $y, $x + $y - $sum_low, $difference_high - $x + $y, $x - $y - $difference_low)}]
    set trunk [distance $port_x $port_y $x $y]
    if {![llength $best] || $trunk + $reach < [lindex $best 0] ||
        ($trunk + $reach == [lindex $best 0] && $trunk > [lindex $best 1])} {
      set best [list [expr {$trunk + $reach}] $trunk $x $y]
    }
  }
}
lassign $best longest - split_x split_y
lassign [free_spot $split_x $split_y] split_x split_y
puts "cts: split point at [um $split_x] [um $split_y] um, longest path from the port [um $longest] um"

# Build the trunk from the port to the split point. The first cell is a clock buffer, whose
# input is a fifth of the inverter's, because the port's driver is weak. It drives only a short
# first segment to an inverter, so that its edge stays sharp and the split point gets the true
# clock through an even count of inverters. A branch start then makes it odd, and the taps need
# no inverter for parity. The trunk's last repeater drives the branches at the split point,
# which saves a stage on every path.
set designed_nets {}
set designed_cells {}
set net [add_cell $root_cell $root $port_x $port_y clock_root]
set trunk_points [list [list $port_x $port_y $net]]
set first_x [expr {$port_x + ($split_x > $port_x ? 1 : -1) * min($first_length, abs($split_x - $port_x))}]
set first_net [add_cell $stage_cell $net $first_x $port_y clock_trunk_0]
set split_net [run $first_net $first_x $port_y $split_x $split_y clock_trunk]
foreach cell $designed_cells {
  if {[string match clock_trunk_* [$cell getName]]} {
    lappend trunk_points [concat [centre $cell] [list [[$cell getFirstOutput] getNet]]]
  }
}
lappend trunk_points [list $split_x $split_y $split_net]
puts "cts: trunk of [llength $designed_cells] cells"

# Feed points from a node: the nearest directly while their wire stays within the direct
# length, and each of the rest through a start cell at the node and repeaters
proc feeds {net x y points name direct} {
  upvar #0 stage_cell stage_cell
  set order {}
  set index 0
  foreach point $points {
    lappend order [list [distance $x $y {*}[lrange $point 0 1]] $index]
    incr index
  }
  set wire 0
  set nets [lrepeat [llength $points] $net]
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry length index
    set wire [expr {$wire + $length}]
    if {$wire > $direct} {
      lassign [lindex $points $index] to_x to_y
      set start [add_cell $stage_cell $net $x $y ${name}_${index}_start]
      lset nets $index [run $start $x $y $to_x $to_y ${name}_${index}_run]
    }
  }
  return $nets
}

# Spread a node's net over taps: up to fanout taps directly, otherwise through nodes at the
# middles of up to fanout parts
proc spread {net x y taps name} {
  upvar #0 fanout fanout stage_cell stage_cell tap_feeds tap_feeds direct_length direct_length
  if {[llength $taps] <= $fanout} {
    set index 0
    foreach tap $taps feed [feeds $net $x $y $taps $name $direct_length] {
      lappend tap_feeds [list $feed $tap ${name}_$index]
      incr index
    }
    return
  }
  set parts [divide $taps [expr {min($fanout, ([llength $taps] + $fanout - 1) / $fanout)}]]
  set points [lmap part $parts { middle $part }]
  set index 0
  foreach part $parts point $points feed [feeds $net $x $y $points $name $direct_length] {
    set node [add_cell $stage_cell $feed {*}$point ${name}_$index]
    spread $node {*}$point $part ${name}_$index
    incr index
  }
}

# Feed each branch from the nearest point of the trunk, a single tap directly and several
# through a node at their middle. A branch nearer the port than the split point ends early and
# is delayed to match when the tree is balanced. Every branch has a start cell, at the split
# point too. A branch hung on the split net's wire still needs a parity inverter at its tap, so
# it saves no stage, and its wire loaded the copy of the split driver that carried it (0.43 pF
# against 0.27 to 0.30 pF on the others).
# Pick the trunk point that feeds a branch: the nearest, or an earlier one within the branch
# gap of that distance, because each later point adds the trunk's stages ahead of it. The port's
# own point is left out, so that the root keeps its one short load.
proc feed_point {point} {
  upvar #0 trunk_points trunk_points branch_gap branch_gap
  set lengths [lmap other $trunk_points { distance {*}$point {*}[lrange $other 0 1] }]
  set least [tcl::mathfunc::min {*}[lrange $lengths 1 end]]
  for {set index 1} {$index < [llength $trunk_points]} {incr index} {
    if {[lindex $lengths $index] <= $least + $branch_gap} {
      return $index
    }
  }
}

set tap_feeds {}
set branch_nodes {}
set gate_cells {}
set gate_branches {}
set index 0
foreach trunk_point $trunk_points {
  lassign $trunk_point trunk_x trunk_y trunk_net
  set members {}
  set points {}
  foreach branch $main_branches {
    set point [middle $branch]
    set nearest [feed_point $point]
    if {[lindex $trunk_points $nearest] eq $trunk_point} {
      lappend members $branch
      lappend points $point
    }
  }
  set feeds [feeds $trunk_net $trunk_x $trunk_y $points clock_feed_[lsearch -exact $trunk_points $trunk_point] 0]
  foreach branch $members point $points feed $feeds {
    if {[lindex $branch 0 2] eq "gate"} {
      set master [expr {[turns $feed] % 2 ? $stage_cell : $buffer_cell}]
      set parts [divide $branch [expr {([llength $branch] + $gate_fanout - 1) / $gate_fanout}]]
      set part_index 0
      foreach part $parts {
        set node [add_cell $master $feed {*}[middle $part] clock_branch_${index}_$part_index]
        foreach tap $part {
          move_pin [[lindex $tap 3] findITerm CLK] $node
          lappend gate_cells [lindex $tap 3]
          lappend gate_branches $index
        }
        incr part_index
      }
      if {[llength $parts] > 1 && [string match clock_feed_* [$feed getName]]} {
        set node $feed
      }
      lappend branch_nodes [[$node getFirstOutput] getInst]
    } elseif {[llength $branch] == 1} {
      lappend tap_feeds [list $feed [lindex $branch 0] clock_branch_$index]
      lappend branch_nodes ""
    } else {
      set node [add_cell $stage_cell $feed {*}$point clock_branch_$index]
      lappend branch_nodes [[$node getFirstOutput] getInst]
      spread $node {*}$point $branch clock_branch_$index
    }
    puts [format "cts: branch %2d of %2d taps at %7.1f %7.1f um from the trunk at %7.1f %7.1f um" $index \
      [llength $branch] [um [lindex $point 0]] [um [lindex $point 1]] [um $trunk_x] [um $trunk_y]]
    incr index
  }
}

# Place the tap inverters. A tap needs an odd count of inverters ahead of it, so that the tree
# below it starts from the true clock, and an inverter is added where the count is even. A
# buffer as the tap would cost two more levels, since the tree builder then adds a root
# inverter pair of its own.
set tap_cells $gate_cells
set tap_branches $gate_branches
set tree_nets {}
foreach entry $tap_feeds {
  lassign $entry net tap name
  lassign $tap x y kind pins
  if {[turns $net] % 2 == 0} {
    set net [add_cell $stage_cell $net $x $y ${name}_parity]
  }
  set out [add_cell $stage_cell $net $x $y ${name}_tap]
  foreach iterm $pins {
    move_pin $iterm $out
  }
  lappend tap_cells [[$out getFirstOutput] getInst]
  regexp {^clock_branch_(\d+)} $name -> branch
  lappend tap_branches $branch
  lappend tree_nets $out
  if {[lindex $branch_nodes $branch] eq ""} {
    lset branch_nodes $branch [lindex $tap_cells end]
  }
}
puts "cts: [llength $designed_cells] designed clock cells"

# Find the longest distance from a clock cell through the designed cells below it
proc reach {inst} {
  set longest 0
  lassign [centre $inst] x y
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set length [distance $x $y {*}[centre $load]]
    if {[string match clock_* [$load getName]]} {
      set length [expr {$length + [reach $load]}]
    }
    set longest [expr {max($longest, $length)}]
  }
  return $longest
}

# Share the split net's far loads among copies of its driver, each with a wire of its own, and
# leave the driver its near loads. With the loads of both ends on every copy, each copy's wire ran
# the whole way and came to 1.9 mm after routing. The three loads with the longest way on to
# their registers get a copy each, and the others share two. On three shared copies of four
# loads each, the latest branches of final-32 took 0.53 ns at their copy and 0.68 ns at their
# start, which drove a slow edge.
set far_copies 2
set far_dedicated 3
set split_driver [[$split_net getFirstOutput] getInst]
lassign [centre $split_driver] driver_x driver_y
set far {}
set near 0
foreach iterm [$split_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set length [distance $driver_x $driver_y {*}[centre [$iterm getInst]]]
  if {$length > $branch_gap} {
    lappend far [list [expr {$length + [reach [$iterm getInst]]}] $iterm]
  } else {
    incr near
  }
}
set far_nets [expr {$near ? {} : [list $split_net]}]
while {[llength $far_nets] < $far_copies + $far_dedicated} {
  lappend far_nets [add_cell [[$split_driver getMaster] getName] [[clock_input $split_driver] getNet] \
    $driver_x $driver_y clock_trunk_far_[llength $far_nets]]
}
set moved 0
foreach entry [lsort -integer -decreasing -index 0 $far] {
  if {$moved < $far_dedicated} {
    set net [lindex $far_nets end-$moved]
  } else {
    set net [lindex $far_nets [expr {($moved - $far_dedicated) % $far_copies}]]
  }
  if {$net ne $split_net} {
    move_pin [lindex $entry 1] $net
  }
  incr moved
}
puts "cts: $moved far loads of the split net shared by [llength $far_nets] drivers, $near near loads on [$split_driver getName]"

# Share the first trunk stage's loads among copies of it, at most trunk_fanout on each, every copy
# with a wire of its own to the next stage. On one driver, the split driver and its five copies
# came to 0.525 pF with a 0.55 ns edge, which slowed every copy behind it. The loads with the
# longest way on go to the copies, and the near loads stay on the first stage.
set trunk_fanout 4
set first_driver [[$first_net getFirstOutput] getInst]
lassign [centre $first_driver] driver_x driver_y
set far {}
set near 0
foreach iterm [$first_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set length [distance $driver_x $driver_y {*}[centre [$iterm getInst]]]
  if {$length > $branch_gap} {
    lappend far [list [expr {$length + [reach [$iterm getInst]]}] $iterm]
  } else {
    incr near
  }
}
set first_copies [expr {int(ceil(($near + [llength $far]) / double($trunk_fanout))) - 1}]
set moved 0
for {set copy 1} {$copy <= $first_copies} {incr copy} {
  set net [add_cell $stage_cell [[clock_input $first_driver] getNet] $driver_x $driver_y clock_trunk_first_$copy]
  foreach entry [lrange [lsort -integer -decreasing -index 0 $far] $moved [expr {$moved + $trunk_fanout - 1}]] {
    move_pin [lindex $entry 1] $net
    incr moved
  }
}
puts "cts: $moved far loads of [$first_net getName] on $first_copies copies of its driver, [expr {$near + [llength $far] - $moved}] left on it"

# Route trunk and branch wires on met4 and met5 at double spacing and the least width. At
# double width a trunk wire carried 0.23 fF/um extracted, and on these drivers load costs more
# delay than the wider wire's lower resistance saves.
create_ndr -name clock_trunk -spacing {met4:met5 *2}
set ruled 0
foreach net [concat [list $root] $designed_nets] {
  if {$net ni $tree_nets} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers met4-met5 [get_nets [$net getName]]
    incr ruled
  }
}
puts "cts: $ruled trunk and branch nets on met4-met5"

# Give the test clock mux a tree of its own
set mux_inputs {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match *mux* [[$inst getMaster] getName]]} {
      lappend tree_nets [[$inst getFirstOutput] getNet]
      lappend mux_inputs [list $iterm $net]
    }
  }
}

# Build the local trees below the taps. Name the inverters first: with the buffers first, the
# builder gave a 1,468-pin tap three levels of clkbuf_16, 0.34 ns slower than its inverter levels,
# and the latest register reached 3.59 ns at ss after routing. With three copies of the split
# driver, clusters of up to 40 pins within 200 um gave a latest tap of 3.314 ns at the tree stage,
# against 3.453 ns with clusters of 30 within 150 um.
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
  -buf_list {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_size 40 -sink_clustering_max_diameter 200 -max_skew 0.2 -apply_ndr none -no_tree_balance

# Hang the test clock mux on its tap's own net, above the tree builder's levels. Below them and
# its own tree, the register-port flops took clk 1.3 ns after the mean arrival in shift mode
# (final-18), over the sign-off's limit of 1.2 ns for registers on port paths.
foreach entry $mux_inputs {
  lassign $entry iterm net
  move_pin $iterm $net
  puts "cts: [[$iterm getInst] getName] takes clk from [$net getName]"
}
propagate_clocks
estimate_parasitics -placement

# Collect the clock pins below a net, through the tree's cells, gates and SRAM clock buffers
# but not through the test clock mux
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sky130_fd_sc_hd__s?df} [$master getName]]} {
      lappend leaves [sta::db_to_sta_pin $iterm]
      continue
    }
    if {![regexp {__(clkbuf|clkinv|s?dlclkp)_\d+$} [$master getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend leaves {*}[clock_leaves [$output getNet]]
      }
    }
  }
  return $leaves
}

# Average the late arrival of the rising clock at pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin ss]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Add clock buffers ahead of a cell, at its place
proc pad {cell count} {
  upvar #0 buffer_cell buffer_cell designed_cells designed_cells
  set count [expr {max(0, $count)}]
  lassign [centre $cell] x y
  for {set index 0} {$index < $count} {incr index} {
    set input [clock_input $cell]
    insert_buffer -buffer_cell $buffer_cell -load_pins [list [sta::db_to_sta_pin $input]] \
      -location [list [um $x] [um $y]] -buffer_name clock_pad -net_name clock_pad
    lappend designed_cells [[[$input getNet] getFirstOutput] getInst]
  }
  return $count
}

# Find the sequencer's registers
set sequencer {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  if {[string match u_sequencer.* [get_full_name $pin]]} {
    lappend sequencer $pin
  }
}
if {![llength $sequencer]} {
  error "cts: no sequencer registers"
}

# Balance at the slow corner, first whole branches and then taps. A register tap is brought
# within the window below the latest tap, and a tap of SRAM clock pins alone to the mean of the
# sequencer's registers, since the issue loop and the read capture run between them. Clock
# buffers rather than delay cells keep the balance at the other corners too.
set pads 0
for {set round 1} {$round <= 6} {incr round} {
  set arrivals {}
  set kinds {}
  foreach tap $tap_cells {
    set pins [clock_leaves [[$tap getFirstOutput] getNet]]
    lappend arrivals [mean_arrival $pins]
    set kind sram
    foreach pin $pins {
      if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        set kind registers
      }
    }
    lappend kinds $kind
  }
  set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals kind $kinds { expr {$kind eq "sram" ? [continue] : $arrival} }]]

  # Report the register taps as built
  if {$round == 1} {
    foreach tap $tap_cells arrival $arrivals branch $tap_branches {
      set pins [llength [clock_leaves [[$tap getFirstOutput] getNet]]]
      if {$pins > 100} {
        puts [format "cts: tap %s of branch %d, %d pins, mean arrival %.3f ns" [$tap getName] $branch $pins $arrival]
      }
    }
  }

  set sequencer_mean [mean_arrival $sequencer]
  set added 0
  for {set branch 0} {$branch < [llength $branch_nodes]} {incr branch} {
    set room 1e9
    foreach arrival $arrivals kind $kinds index $tap_branches {
      if {$index == $branch} {
        set room [expr {min($room, ($kind eq "sram" ? $sequencer_mean : $latest) - $arrival)}]
      }
    }
    incr added [pad [lindex $branch_nodes $branch] [expr {int(floor($room / $pad_delay))}]]
  }
  set level branches
  if {!$added} {
    set level taps
    foreach tap $tap_cells arrival $arrivals kind $kinds {
      if {$kind eq "sram"} {
        set count [expr {int(round(($sequencer_mean - $arrival) / $pad_delay))}]
      } else {
        set count [expr {int(ceil(($latest - $balance_window - $arrival) / $pad_delay))}]
      }
      incr added [pad $tap $count]
    }
  }
  incr pads $added
  puts [format "cts: balance round %d, taps %.3f to %.3f ns, sequencer %.3f ns, %d clock buffers ahead of %s" \
    $round [tcl::mathfunc::min {*}$arrivals] $latest $sequencer_mean $added $level]
  if {!$added} break
  estimate_parasitics -placement
}
puts "cts: $pads clock buffers added to balance"

# Restore the regions, with the movable cells that now stand inside them: the clock cells, and
# the SRAM pins' tie cells that the tree builder moved next to the pins
set loose {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getGroup] eq "NULL"} {
    lappend loose $inst
  }
}
foreach entry $regions {
  lassign $entry name type members boxes
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  foreach inst $members {
    $group addInst $inst
  }
  foreach inst $loose {
    lassign [centre $inst] x y
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$inst getGroup] eq "NULL" && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        $group addInst $inst
      }
    }
  }
}

# Keep the designed cells through later repair
foreach cell [concat $designed_cells $gate_leaves] {
  $cell setDoNotTouch 1
}

# Legalize the new cells
detailed_placement
check_placement
global_connect

# Read the constraints of both modes again, with port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
propagate_clocks
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair slew and load, scan_en included, then setup
repair_design -case_ports -slew_margin 20 -cap_margin 10

# Size up the drivers of the leaf gates' test enables. They hold a constant in both modes, so
# repair leaves them alone, but the slew limit holds at every pin.
set enable_drivers {}
foreach gate $gate_cells {
  set driver [[[$gate findITerm SCE] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lappend enable_drivers [$driver getInst]
  }
}
foreach inst [lsort -unique $enable_drivers] {
  if {[regexp {^(sky130_fd_sc_hd__(?:inv|buf|clkbuf|clkinv))_\d+$} [[$inst getMaster] getName] -> family]} {
    $inst swapMaster [[ord::get_db] findMaster ${family}_8]
    puts "cts: [$inst getName] sized to ${family}_8 for the leaf gates' test enable"
  }
}
repair_timing -setup -setup_margin $setup_margin

# Repair hold at every corner at once, ff included, with a margin for the routed wires
repair_timing -hold -hold_margin $hold_margin

# Legalize the repair
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_stage 05_cts
save_stage 05_cts
