# Toulonet-AFS scan insertion

# Scan twin of a flop master, or an empty string
proc scan_master {master} {
  set name [$master getName]
  if {![regexp {^sky130_fd_sc_hd__df(xtp|xbp|rtp|rbp|rtn|stp|sbp|bbp|bbn)_(\d+)$} $name -> kind size]} {
    return ""
  }
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__sdf${kind}_$size]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  return $twin
}

# Swap every plain flop for its scan twin. Until the chains are stitched, each scan data
# input holds its own flop's output and every scan enable hangs on the scan_en port.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_master [$inst getMaster]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set scan [odb::dbInst_create $block $twin ${name}__scan]
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan findITerm $pin] connect $net
    }
    $scan setDoNotTouch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $enable
    set output [$scan findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block ${name}__q]
    }
    [$scan findITerm SCD] connect [$output getNet]
    incr count
  }
  puts "scan: $count flops swapped for scan flops"
  return $count
}

# First stage of a synchronizer: the first_stage register of sync_cell or reset_sync, or a flop
# whose only reader is the data pin of one flop and whose own data come straight from a flop, a
# port or a tie cell. The reset synchronizer's first stage also feeds its copy, so the name is
# needed as well as the structure.
proc synchronizer_first_stage {inst} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  set output [[$inst findITerm Q] getNet]
  set readers {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $inst} continue
    lappend readers $iterm
  }
  if {[llength $readers] != 1 || [llength [$output getBTerms]]} {
    return 0
  }
  set reader [lindex $readers 0]
  if {[[$reader getMTerm] getName] ne "D" || ![[[$reader getInst] getMaster] isSequential]} {
    return 0
  }
  set input [[$inst findITerm D] getNet]
  if {[llength [$input getBTerms]]} {
    return 1
  }
  set source [$input getFirstOutput]
  if {$source eq "NULL"} {
    return 1
  }
  set master [[$source getInst] getMaster]
  return [expr {[$master isSequential] || [string match *conb* [$master getName]]}]
}

# A flop of the register-port domain, clocked through the test clock mux
proc behind_clock_mux {inst} {
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    return 0
  }
  set source [$clock getFirstOutput]
  return [expr {$source ne "NULL" && [string match *mux2* [[[$source getInst] getMaster] getName]]}]
}

# A flop that an asynchronous clear or preset sets at reset, so that the scan output that it
# drives is known after reset in functional mode
proc reset_by_pin {inst} {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set source [[$iterm getNet] getFirstOutput]
    if {$source eq "NULL" || ![string match *conb* [[[$source getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Stitch the scan flops into chains by location: the die is cut into vertical strips of equal
# flop count, west to east, and each chain climbs the west half of its strip and comes back down
# the east half, so that it starts and ends at its own ports on the south edge. Falling-edge
# flops lead each chain.
proc stitch_scan_chains {chain_count} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $total / $chain_count}]
    set strip [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]] \
                      [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
    set falling {}
    set rising {}
    foreach flop $order {
      if {[string match *sdf??n_* [[[lindex $flop 0] getMaster] getName]]} {
        lappend falling [lindex $flop 0]
      } else {
        lappend rising [lindex $flop 0]
      }
    }
    set order [concat $falling $rising]

    # End on a core flop that is no synchronizer's first stage and that the reset sets, since the
    # scan output is a functional output too, and start on a core flop, since the scan ports are
    # timed against clk
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      set inst [lindex $order $last]
      if {![synchronizer_first_stage $inst] && ![behind_clock_mux $inst] && [reset_by_pin $inst]} break
    }
    if {![reset_by_pin [lindex $order $last]]} {
      error "scan: chain $chain has no core flop with a reset to end on"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    for {set first 0} {$first < [llength $order] - 1} {incr first} {
      if {![behind_clock_mux [lindex $order $first]]} break
    }
    set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]
    lappend chains $order
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $net
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]__q]
        [$inst findITerm Q] connect $net
      }
    }

    # Drop the tie cell that held the scan output low
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
        set used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    $scan_out connect $net
    puts "scan: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
