# Toulonet-AFS floorplan

source flow/setup.tcl
source flow/scan.tcl

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_views/$sram_master.lef
read_verilog $netlist
link_design $design
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}] }

# Cell area after scan substitution, and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend macros $inst
    continue
  }
  set twin [scan_master $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Core frozen with the RTL: 1.3:1 at 46% utilization of the freeze netlist, on the row and site
# grid. Later netlists keep it, so that an ECO never moves the outline.
set site_width 0.46
set row_height 2.72
set core_width 3119.72
set core_height 2399.04
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $margin_x}]
set die_ury [expr {$core_ury + $margin_y}]
puts [format "floorplan: cells %.0f um2 after scan, macros %.0f um2 (%d)" $cell_area $macro_area [llength $macros]]
puts [format "floorplan: core %.2f x %.2f um, %.3f mm2, utilization %.2f%%" $core_width $core_height \
  [expr {$core_width * $core_height / 1e6}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/make_tracks.tcl

# Macro grid: columns of four, bank pairs at one height, top edges 0.8 um above a 6.9 um line
set sram_width [um [[[lindex $macros 0] getMaster] getWidth]]
set sram_height [um [[[lindex $macros 0] getMaster] getHeight]]
set north_band 300.0
set west_strip 400.0
set east_strip 320.0
set channel 100.0
proc grid_top {limit} { return [expr {floor(($limit - 0.8) / 6.9) * 6.9 + 0.8}] }
set row_bottoms {}
set top [grid_top [expr {$core_ury - $north_band}]]
for {set row 0} {$row < 4} {incr row} {
  lappend row_bottoms [expr {$top - $sram_height}]
  set top [grid_top [expr {$top - $sram_height - $channel}]]
}
set south_band [expr {[lindex $row_bottoms end] - $core_lly}]
if {$south_band < 100.0} {
  error "floorplan: the south band is only [format %.1f $south_band] um"
}
proc on_site {x} { return [expr {round($x / 0.46) * 0.46}] }
set west_x [on_site [expr {$core_llx + $west_strip}]]
set east_x [on_site [expr {$core_urx - $east_strip - $sram_width}]]
set centre_x [on_site [expr {($west_x + $east_x) / 2.0}]]

# Place each SRAM by its role. Rows alternate MX and R0 from the top, so that facing dout1
# edges share a channel; the east column is mirrored to face port 1 west.
set macro_halo 10.0
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {^u_dline_(\d)\.} $name -> bank]} {
    set row [expr {$bank % 4}]
    if {$bank < 4} {
      set x $west_x
      set orient [expr {$row % 2 ? "R0" : "MX"}]
    } else {
      set x $east_x
      set orient [expr {$row % 2 ? "MY" : "R180"}]
    }
  } elseif {[regexp {^u_coef_(\d)\.} $name -> bank]} {
    set row [expr {3 - $bank}]
    set x $centre_x
    set orient [expr {$row % 2 ? "R0" : "MX"}]
  } else {
    error "floorplan: no place for macro $name"
  }
  place_macro -macro_name $name -location [list $x [lindex $row_bottoms $row]] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  puts [format "floorplan: %-20s %-4s at %8.2f %8.2f" $name $orient $x [lindex $row_bottoms $row]]
}

# No rows under the macros and their halos, then taps. The taps go in ahead of the SRAM pin
# drivers, which are fixed and would otherwise stand in their way.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Keep the placer out of the channels between stacked SRAMs
foreach x [list $west_x $east_x $centre_x] {
  for {set row 1} {$row < 4} {incr row} {
    set upper [lindex $row_bottoms [expr {$row - 1}]]
    set lower [expr {[lindex $row_bottoms $row] + $sram_height}]
    if {$x == $centre_x && $row < 3} continue
    create_blockage -soft -region [list $x [expr {$lower + $macro_halo}] \
      [expr {$x + $sram_width}] [expr {$upper - $macro_halo}]]
  }
}

# Anchor each unit's registers in its place from the data flow, in a region that holds them at
# about 25% density. The placer keeps every other cell out of a region, so the units' logic
# gathers round them. At 35% the regions and the logic round them overflowed global routing by
# several times, most in the east strip, the north band and the engine.
set anchor_density 0.25
proc anchor {name centre_x centre_y width_limit height_limit prefixes} {
  upvar #0 anchor_density anchor_density
  set block [ord::get_db_block]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $plain]} {
        set master [$inst getMaster]
        if {[scan_master $master] ne ""} {
          set master [scan_master $master]
        }
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        lappend members $inst
        break
      }
    }
  }
  if {![llength $members]} {
    error "floorplan: no cells for region $name"
  }
  # Square where it fits, else as long as the limits allow, so that a region in a narrow band
  # keeps its area
  set side [expr {sqrt($area / $anchor_density)}]
  set width [expr {min($side, $width_limit)}]
  set height [expr {min($area / $anchor_density / $width, $height_limit)}]
  set width [expr {min($area / $anchor_density / $height, $width_limit)}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu [expr {$centre_x - $width / 2}]] \
    [ord::microns_to_dbu [expr {$centre_y - $height / 2}]] [ord::microns_to_dbu [expr {$centre_x + $width / 2}]] \
    [ord::microns_to_dbu [expr {$centre_y + $height / 2}]]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: region %-10s %4d registers in %.0f x %.0f um at %.0f %.0f" $name [llength $members] \
    $width $height $centre_x $centre_y]
}
set strip_width [expr {$west_x - $macro_halo - $core_llx}]
set strip_centre [expr {$core_llx + $strip_width / 2}]
set gap_left [expr {$west_x + $sram_width + $macro_halo}]
set gap_right [expr {$east_x - $macro_halo}]
set north_bottom [expr {[lindex $row_bottoms 0] + $sram_height + $macro_halo}]
set south_top [expr {[lindex $row_bottoms 3] - $macro_halo}]
set east_left [expr {$east_x + $sram_width + $macro_halo}]
anchor sdi_north $strip_centre [expr {$core_lly + 0.75 * $core_height}] $strip_width 600 {u_sdi_extract_0. g_rate[0].}
anchor sdi_south $strip_centre [expr {$core_lly + 0.25 * $core_height}] $strip_width 600 {u_sdi_extract_1. g_rate[1].}
anchor engine [expr {($gap_left + $gap_right) / 2}] [expr {[lindex $row_bottoms 1] + $sram_height / 2}] \
  [expr {$gap_right - $gap_left}] 800 {u_sequencer. u_engine.}
anchor north_band [expr {($core_llx + $core_urx) / 2}] [expr {($north_bottom + $core_ury) / 2}] \
  $core_width [expr {$core_ury - $north_bottom}] {u_slip_ctrl.}
anchor east_strip [expr {($east_left + $core_urx) / 2}] [expr {($core_lly + $core_ury) / 2}] \
  [expr {$core_urx - $east_left}] 1200 {u_xfade.}
anchor south_band [expr {($core_llx + $core_urx) / 2}] [expr {($core_lly + $south_top) / 2}] \
  $core_width [expr {$south_top - $core_lly}] {u_reg_port. u_csr.}

# Put every signal pin where release 1.0 placed it, since the pins are frozen from that release
# on. There the SDI inputs went to the west edge (input 0 above the middle), the frame store and
# slip ports to the north, the re-embedder to the east, and the register port, clock, reset and
# scan ports to the south; the table holds that layout's exact shapes.
set pin_table flow/pins.txt
set tech [ord::get_db_tech]
set file [open $pin_table]
set placed 0
foreach line [split [read $file] \n] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 7} {
    error "floorplan: $pin_table: cannot read line: $line"
  }
  lassign $line name layer_name x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if {$bterm eq "NULL" || $layer eq "NULL"} {
    error "floorplan: $pin_table names $name on $layer_name, which the design or the kit lacks"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
  incr placed
}
close $file
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] != 1} {
    error "floorplan: port [$bterm getName] has [llength [$bterm getBPins]] pins after $pin_table"
  }
}
puts "floorplan: $placed pins placed from $pin_table"

# SRAM pin drivers
source flow/sram_pins.tcl

# Scan flops in place of plain flops
swap_scan_flops

save_stage 01_floorplan
