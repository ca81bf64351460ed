# Toulonet-AFS scan shift mode

# Shift clock
# In scan mode the clock mux puts the register-port logic on clk, so one clock reaches every register.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Scan mode selects the test clock and forces every clock gate on.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAMs have a typical view only
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Transition limit
# The limit equals the slow cell library's default, so it tightens no cell. It is the limit at the
# SRAM address and mask pins, whose own 0.04 ns no cell meets at the slow corner. The SRAM's setup
# and hold tables there do not vary with transition.
set_max_transition 1.5 [current_design]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$core_side -max 10.0 [get_ports scan_in*]
set_input_delay {*}$core_side -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_side -max 10.0 [get_ports scan_out*]
set_output_delay {*}$core_side -min 0.0 [get_ports scan_out*]

# Functional ports, held to their functional budgets
set sdi_inputs [get_ports {sdi0_* sdi1_*}]
set_input_delay {*}$core_side -max 4.9 $sdi_inputs
set_input_delay {*}$core_side -min 0.0 $sdi_inputs
set frame_inputs [get_ports {fs_wr_ready fs_rq_ready fs_rd_data* fs_rd_tag* fs_rd_valid slip_*}]
set frame_outputs [get_ports {fs_wr_data* fs_wr_valid fs_rq_addr* fs_rq_tag* fs_rq_valid fs_rd_ready}]
set_input_delay {*}$core_side -max 6.7 $frame_inputs
set_input_delay {*}$core_side -min 0.0 $frame_inputs
set_output_delay {*}$core_side -max 6.7 $frame_outputs
set_output_delay {*}$core_side -min 0.0 $frame_outputs
set_input_delay {*}$core_side -max 5.6 [get_ports emb_ready]
set_input_delay {*}$core_side -min 0.0 [get_ports emb_ready]
set_output_delay {*}$core_side -max 5.6 [get_ports {emb_data* emb_channel* emb_valid}]
set_output_delay {*}$core_side -min 0.0 [get_ports {emb_data* emb_channel* emb_valid}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$core_side -max 9.0 $register_inputs
set_input_delay {*}$core_side -min 0.0 $register_inputs
set_output_delay {*}$core_side -max 9.0 $register_outputs
set_output_delay {*}$core_side -min 0.0 $register_outputs

# Asynchronous resets
# The reset synchronizers are bypassed in scan mode and the tester holds both resets off during
# shift, so only their spread across the die is bounded.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_n]
# Give rst_n an input delay of 0 against the clock. The register side's synchronizer takes
# rst_n at a data pin, which the timer counts as unconstrained unless the arrival there has a
# clock. Paths from the port then start at the clock's mean arrival (1.9 ns at ss on the clock
# tree of final-32), so the set_max_delay above is tighter by that much. No hold check is added.
set_input_delay {*}$core_side -max 0.0 [get_ports rst_n]
set_input_delay {*}$core_side -min 0.0 [get_ports rst_n]
# Assertion is asynchronous, so no hold relation exists.
set_false_path -hold -from [get_ports rst_n]
# The register-port reset is held off during shift, so only its spread is bounded.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports reg_rst_n]
# Assertion is asynchronous, so no hold relation exists.
set_false_path -hold -from [get_ports reg_rst_n]
