# Toulonet-AFS placement

source flow/setup.tcl
source flow/scan.tcl
load_stage 02_pdn

# Place globally with the units' registers held in their regions
global_placement -timing_driven -density 0.55 -skip_io

# Grow each region over the logic that crowds round its edge, and take that logic in. The placer
# keeps every cell that is not a member out of a region, so each unit's logic stood in a ring round
# its region, and global routing overflowed along the rings. Released altogether, the regions
# let the registers drift apart, and the clock tree's taps then missed the insertion limit.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ring [expr {round(120 * $dbu)}]
set core [$block getCoreArea]
set grown {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set box [lindex [$region getBoundaries] 0]
  set x1 [expr {max([$core xMin], [$box xMin] - $ring)}]
  set y1 [expr {max([$core yMin], [$box yMin] - $ring)}]
  set x2 [expr {min([$core xMax], [$box xMax] + $ring)}]
  set y2 [expr {min([$core yMax], [$box yMax] + $ring)}]
  set name [$group getName]
  set type [$region getRegionType]
  set members [$group getInsts]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lappend grown [list $group $x1 $y1 $x2 $y2 0]
}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set index 0} {$index < [llength $grown]} {incr index} {
    lassign [lindex $grown $index] group x1 y1 x2 y2 count
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      $group addInst $inst
      lset grown $index 5 [expr {$count + 1}]
      break
    }
  }
}
foreach entry $grown {
  lassign $entry group x1 y1 x2 y2 count
  puts [format "place: region %-10s grown to %.0f x %.0f um, %d cells taken in" [$group getName] \
    [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}] $count]
}

# Place again from the anchored places. The pins stay where the floorplan put them, frozen since
# release 1.0, whose layout had moved them beside their logic at this point.
global_placement -timing_driven -density 0.55 -incremental

# Drop the regions now that the units stand in place. Repair and clock buffers join no group,
# and legalizing would push those that land in a region out of it.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}
save_stage 03_global

# Add the spare cells, whose flops join the chains
source flow/spares.tcl

# Stitch the scan chains by location
stitch_scan_chains 8

# Buffer the ports, then repair slew and load, scan_en included, then setup, and legalize
buffer_ports

# Move each port buffer beside its pin. The pins are fixed from release 1.0, and a buffer left
# at its driver's place can sit across the die: on final-21 the buffers of the constant bits of
# fs_wr_data stood 2.2 mm from their pins, with 1.99 ns of slew at the ports.
set inset [expr {5 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set moved_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match *buf* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $inst setLocation $x $y
  incr moved_buffers
}
puts "place: $moved_buffers port buffers moved beside their pins"
estimate_parasitics -placement
repair_design -case_ports -slew_margin 20 -cap_margin 10
detailed_placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
set report $flow_dir/04_place.timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -scenes ss -group_path_count 20 -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_worst_slack -max -digits 3
report_tns -max -digits 3

save_stage 04_place
