# Toulonet-AFS global route

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 05_cts
propagate_clocks

# Keep some of each layer's tracks for the detailed router, more on the crowded low layers
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.2
set_global_routing_layer_adjustment met5 0.2

# Route and read the congestion
set congestion $flow_dir/06_grt.congestion.rpt
global_route -congestion_report_file $congestion -verbose

# Repair on the routed wires, then legalize and route the changed nets again
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
repair_design -case_ports -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Repair slews again with scan_en and scan_mode free. Their trees are constant in each mode, so
# repair saw none of their slews, while the sign-off read 374 pins of scan_en over the limit at ss
# (final-9), and 40 test-enable pins of the leaf clock gates behind scan_mode (final-13).
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -case_ports -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion

# Protect gates, the SRAM inputs included, with a margin below the allowed ratios
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement
set antennas [check_antennas -report_file $flow_dir/06_grt.antenna.rpt]
puts "grt: $antennas antenna violations left"
global_connect

estimate_parasitics -global_routing
report_stage 06_grt
save_stage 06_grt
