# Core clock insertion delay and skew

source flow/setup.tcl
if {[info exists ::env(STAGE_DIR)]} {
  set flow_dir $::env(STAGE_DIR)
}
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "05_cts"}]
set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]

# Time a routed stage on the wires extracted for each corner, and any other on placement estimates
set extracted 1
foreach corner $corners {
  if {![file exists $flow_dir/$stage.$corner.spef]} {
    set extracted 0
  }
}
if {$extracted} {
  foreach corner $corners {
    read_spef -corner $corner $flow_dir/$stage.$corner.spef
  }
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

set insertion_limit 3.5
set skew_limit 0.7
puts "clock report: $flow_dir/$stage.odb on $wires, limits $insertion_limit ns insertion and $skew_limit ns skew"

# Register clock pins of clk and the SRAM clock pins. A register that no clock reaches would
# drop out of the figures unseen, so the report stops on it.
set registers {}
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
  } elseif {"clk" in $clocks} {
    lappend registers $pin
  }
}
if {[llength $unclocked]} {
  error "clock report: [llength $unclocked] register clock pins reached by no clock, first [lindex $unclocked 0]"
}
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
set sram_pins [get_pins -of_objects $srams -filter "name =~ clk*"]
set sequencer {}
foreach pin $registers {
  if {[string match u_sequencer.* [get_full_name $pin]]} {
    lappend sequencer $pin
  }
}
if {![llength $registers] || ![llength $sram_pins] || ![llength $sequencer]} {
  error "clock report: no registers, no SRAM clock pins or no sequencer registers on clk"
}
puts "clock report: [llength $registers] register pins, [llength $sram_pins] SRAM pins"

proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] }

set failed 0
set table [format "%-6s %10s %10s %10s %10s %12s %10s" corner min_ns max_ns skew_ns sequencer sram_mean sram_off]
puts $table
foreach corner {ss tt ff} {
  set all {}
  set worst_pin ""
  set latest -1e9
  foreach pin [concat $registers $sram_pins] {
    set late [clock_arrival $pin $corner]
    lappend all $late
    if {$late > $latest} {
      set latest $late
      set worst_pin [get_full_name $pin]
    }
  }
  set sram_times [lmap pin $sram_pins { clock_arrival $pin $corner }]
  set sequencer_mean [mean [lmap pin $sequencer { clock_arrival $pin $corner }]]
  set sram_mean [mean $sram_times]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set skew [expr {$high - $low}]
  set line [format "%-6s %10.3f %10.3f %10.3f %10.3f %12.3f %10.3f" $corner $low $high $skew \
    $sequencer_mean $sram_mean [expr {$sram_mean - $sequencer_mean}]]
  puts $line
  append table "\n$line"
  if {$high > $insertion_limit || $skew > $skew_limit} {
    set failed 1
  }
  puts "clock report: $corner latest at $worst_pin"
}

set report $flow_dir/$stage.clock.txt
set file [open $report w]
puts $file $table
close $file
if {$failed} {
  puts "clock report: FAIL, insertion or skew over the limit"
  exit 1
}
puts "clock report: PASS"
