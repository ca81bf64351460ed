# Floorplan and scan check

source flow/setup.tcl
source flow/scan.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set flow_dir $::env(STAGE_DIR)
}
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "04_place"}]
set floorplan_def [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$flow_dir/01_floorplan.def"}]
read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "check: $flow_dir/$stage.odb, utilization from $floorplan_def"

set passed 0
set failed 0
proc verdict {name problems} {
  upvar #0 passed passed failed failed
  if {[llength $problems]} {
    incr failed
    puts "check: FAIL $name: [llength $problems] problems, first [join [lrange $problems 0 2] {; }]"
  } else {
    incr passed
    puts "check: PASS $name"
  }
}
proc um {value} { return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Outline: the core frozen with the RTL at 46% utilization and 1.3:1. Later RTL keeps that core,
# so the utilization of the netlist at the floorplan (after scan substitution, without taps, pin
# drivers, tree or repair, plus macros, over the core) is printed and no longer held to 46%.
set problems {}
set cell_area 0.0
set macro_area 0.0
set file [open $floorplan_def]
set in_components 0
while {[gets $file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match "*+ SOURCE*" $line]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $file
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
puts [format "check: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%, aspect %.3f" \
  $cell_area $macro_area $core_width $core_height $utilization $aspect]
if {$cell_area == 0.0} {
  lappend problems "no standard cells in $floorplan_def"
}
if {abs($core_width - 3119.72) > 0.001 || abs($core_height - 2399.04) > 0.001} {
  lappend problems [format "core %.2f x %.2f um against the frozen 3119.72 x 2399.04 um" $core_width $core_height]
}
if {abs($aspect - 1.3) > 0.02} {
  lappend problems [format "aspect %.3f against 1.3" $aspect]
}
verdict outline $problems

# Keep-outs: a 10 um halo on every macro, no row or cell inside it, and soft blockages over the
# channels between stacked SRAMs
set problems {}
set least_halo [expr {round(10.0 * $dbu)}]
set closed {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $least_halo} {
    lappend problems "[$inst getName] has no 10 um halo"
  }
  set box [$inst getBBox]
  lappend closed [list [$inst getName] [expr {[$box xMin] - $least_halo}] [expr {[$box yMin] - $least_halo}] \
    [expr {[$box xMax] + $least_halo}] [expr {[$box yMax] + $least_halo}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep $closed {
    lassign $keep name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend problems "row [$row getName] under $name"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keep $closed {
    lassign $keep name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      lappend problems "[$inst getName] inside the halo of $name"
    }
  }
}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach upper $macros {
  foreach lower $macros {
    set top [$lower getBBox]
    set bottom [$upper getBBox]
    if {[$top xMin] != [$bottom xMin] || [$bottom yMin] <= [$top yMax]} continue
    if {[$bottom yMin] - [$top yMax] > 200 * $dbu} continue
    set covered 0
    foreach box $soft {
      if {[$box xMin] <= [$top xMin] && [$box xMax] >= [$top xMax] &&
          [$box yMax] - [$box yMin] >= 0.5 * ([$bottom yMin] - [$top yMax])} {
        if {[$box yMin] >= [$top yMax] && [$box yMax] <= [$bottom yMin]} {
          set covered 1
        }
      }
    }
    if {!$covered} {
      lappend problems "no soft blockage between [$lower getName] and [$upper getName]"
    }
  }
}
verdict keep_outs $problems

# Pin sides by interface, the clock and reset at the southwest corner
set problems {}
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  switch -glob $name {
    sdi0_* { set want west ; set ok [expr {[$box yMin] >= $middle}] }
    sdi1_* { set want west ; set ok [expr {[$box yMax] <= $middle}] }
    fs_* - slip_* { set want north ; set ok 1 }
    emb_* { set want east ; set ok 1 }
    reg_* - scan_* { set want south ; set ok 1 }
    clk - rst_n { set want south ; set ok [expr {[$box xMax] - [$die xMin] < 100 * $dbu}] }
    default { set want "" ; set ok 0 }
  }
  if {$side ne $want || !$ok} {
    lappend problems "$name on the $side edge"
  }
}
verdict pin_sides $problems

# Macro places and orientations from the data flow
set problems {}
set by_name [dict create]
foreach inst $macros {
  if {![regexp {^(u_dline|u_coef)_(\d)\.} [$inst getName] -> kind bank]} {
    lappend problems "unknown macro [$inst getName]"
    continue
  }
  dict set by_name ${kind}_$bank $inst
}
proc place_of {inst} { return [list [$inst getOrient] [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] yMax]] }
foreach {bank orient} {0 MX 1 R0 2 MX 3 R0 4 R180 5 MY 6 R180 7 MY} {
  if {![dict exists $by_name u_dline_$bank]} {
    lappend problems "u_dline_$bank missing"
    continue
  }
  lassign [place_of [dict get $by_name u_dline_$bank]] got x y top
  if {$got ne $orient} {
    lappend problems "u_dline_$bank is $got, not $orient"
  }
  if {abs(fmod([um $top] - 0.8, 6.9)) > 0.01 && abs(fmod([um $top] - 0.8, 6.9) - 6.9) > 0.01} {
    lappend problems [format "u_dline_%d top edge %.2f um is off the 6.9 um grid" $bank [um $top]]
  }
}
for {set bank 0} {$bank < 4} {incr bank} {
  if {![dict exists $by_name u_dline_$bank] || ![dict exists $by_name u_dline_[expr {$bank + 4}]]} continue
  lassign [place_of [dict get $by_name u_dline_$bank]] orient west_x west_y
  lassign [place_of [dict get $by_name u_dline_[expr {$bank + 4}]]] orient east_x east_y
  if {$west_y != $east_y} {
    lappend problems "bank pair $bank is not at one height"
  }
  if {$west_x >= $east_x} {
    lappend problems "u_dline_$bank is not west of its pair"
  }
  if {$bank > 0} {
    lassign [place_of [dict get $by_name u_dline_[expr {$bank - 1}]]] orient above_x above_y
    if {$above_x != $west_x || $above_y <= $west_y} {
      lappend problems "u_dline_$bank is not below u_dline_[expr {$bank - 1}] in the west column"
    }
  }
}
foreach {bank orient} {0 R0 1 MX} {
  if {![dict exists $by_name u_coef_$bank]} {
    lappend problems "u_coef_$bank missing"
    continue
  }
  set inst [dict get $by_name u_coef_$bank]
  lassign [place_of $inst] got x y
  set west_x [lindex [place_of [dict get $by_name u_dline_0]] 1]
  set east_x [lindex [place_of [dict get $by_name u_dline_4]] 1]
  if {$got ne $orient || $x <= $west_x || $x >= $east_x} {
    lappend problems "u_coef_$bank is $got at [um $x] um"
  }
  if {$y > ([$core yMin] + [$core yMax]) / 2} {
    lappend problems "u_coef_$bank is not in the south half"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set port [[$inst findITerm addr1\[4\]] getBBox]
  set faces [expr {([$port xMin] + [$port xMax]) / 2 > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
  set want [expr {[$box xMin] > ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
  if {[string match u_dline_* [$inst getName]] && $faces ne $want} {
    lappend problems "[$inst getName] port 1 faces $faces"
  }
}
verdict macros $problems

# Scan chains: every flop a scan flop on exactly one of eight balanced chains from scan_in[i] to
# scan_out[i], no chain ending on a synchronizer's first stage, and scan_en on a buffer tree
set problems {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__df} $name]} {
    lappend problems "[$inst getName] is no scan flop"
  } elseif {[regexp {^sky130_fd_sc_hd__sdf} $name]} {
    lappend scan_flops $inst
  }
}
# Flops whose scan input a net reaches through buffers and inverters, and whether it reaches
# the scan output port
proc scan_reach {net scan_out} {
  set flops {}
  set ends [expr {[$scan_out getNet] eq $net}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend flops $inst
    } elseif {[regexp {__(buf|bufbuf|inv|bufinv|clkbuf|clkinv|clkinvlp|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} [[$inst getMaster] getName]]} {
      # Antenna repair leaves inverters with no output net as loads on long nets
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lassign [scan_reach [$output getNet] $scan_out] more more_ends
      lappend flops {*}$more
      set ends [expr {$ends || $more_ends}]
    }
  }
  return [list $flops $ends]
}

set seen [dict create]
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend problems "chain $chain has no ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  while {1} {
    lassign [scan_reach $net $scan_out] next ends
    if {$ends && ![llength $next]} break
    if {[llength $next] != 1 || $ends} {
      lappend problems "chain $chain breaks after $length flops at net [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $seen [$inst getName]]} {
      lappend problems "[$inst getName] is on two chains"
      break
    }
    dict set seen [$inst getName] $chain
    set last $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  if {$last ne "" && [synchronizer_first_stage $last]} {
    lappend problems "chain $chain ends on synchronizer stage [$last getName]"
  }
}
puts "check: chain lengths $lengths"
if {[dict size $seen] != [llength $scan_flops]} {
  lappend problems "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops on no chain"
}
# An ECO stitches its new flops into the nearest chain, so its check allows that many more
# (CHECK_CHAIN_SPREAD)
set chain_spread [expr {[info exists ::env(CHECK_CHAIN_SPREAD)] ? $::env(CHECK_CHAIN_SPREAD) : 1}]
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $chain_spread} {
  lappend problems "chains unbalanced: $lengths"
}
set enable [[$block findBTerm scan_en] getNet]
set direct [llength [$enable getITerms]]
if {$direct > 64} {
  lappend problems "scan_en drives $direct pins with no buffer tree"
}
verdict scan_chains $problems

# Routing layers met1 to met5: the flow's setting, and the pins and supply wires already drawn
set problems {}
set settings [read [open flow/setup.tcl]]
if {![regexp {set_routing_layers -signal met1-met5} $settings]} {
  lappend problems "flow/setup.tcl does not route signals on met1 to met5"
}
set allowed {met1 met2 met3 met4 met5}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed} {
        lappend problems "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni $allowed} {
        lappend problems "[$net getName] strap on [[$box getTechLayer] getName]"
      }
    }
  }
}
verdict routing_layers $problems

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
