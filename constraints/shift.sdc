# Scan shift mode

# Shift clocks
# The tester drives one 25 MHz shift clock on all four clock ports, so the four clocks are
# related and every path between them, the lockup latches included, is timed.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name aclk -period 40.0 [get_ports aclk]
create_clock -name rx0_clk -period 40.0 [get_ports rx0_clk]
create_clock -name rx1_clk -period 40.0 [get_ports rx1_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate clocks behind the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# scan_en opens every clock gate through its test enable and selects the scan data, and
# scan_mode holds every synchronized reset inactive.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk aclk rx0_clk rx1_clk}]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Asynchronous resets
# The reset ports still reach the first stage of each synchronizer. The bound keeps that
# path short, and hold is cut because the release is timed behind the synchronizer.
set reset_ports [get_ports {core_rst_n aresetn rx0_rst_n rx1_rst_n}]
set_max_delay 7.843 -from $reset_ports
set_false_path -hold -from $reset_ports

# Lane crossings
# The lanes' Gray pointers, drop counters and open handshake cross between core_clk and the
# lane clocks on functional inputs, which shift does not use. No scan chain joins core_clk
# and a lane clock, so the crossings keep the functional bound and lose only hold.
foreach lane_clock {rx0_clk rx1_clk} {
  set_max_delay 7.843 -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks core_clk]
  set_max_delay 7.843 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $lane_clock]
  set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $lane_clock]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Hit lanes
foreach lane {0 1} {
  set lane_clock [at_mean_arrival rx${lane}_clk]
  set lane_inputs [get_ports [list rx${lane}_hit_valid "rx${lane}_hit_data\[*\]"]]
  set_input_delay {*}$lane_clock -max 4.5 $lane_inputs
  set_input_delay {*}$lane_clock -min 0.5 $lane_inputs
}

# Scan ports
# The chains pass the domains in the order core_clk, aclk, rx0_clk, rx1_clk, so every
# chain starts in core_clk and the last one ends in rx1_clk. Each output is strobed on the
# clock of its last flop, which keeps it clear of the lane crossing bound above.
set scan_clock [at_mean_arrival core_clk]
set last_clock [at_mean_arrival rx1_clk]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14]}]
set_input_delay {*}$scan_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 10.0 $core_outputs
set_output_delay {*}$scan_clock -min 0.0 $core_outputs
set_output_delay {*}$last_clock -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$last_clock -min 0.0 [get_ports {scan_out[15]}]

# Entry events
set_input_delay {*}$scan_clock -max 3.1 [get_ports ev_ready]
set_input_delay {*}$scan_clock -min 0.0 [get_ports ev_ready]
set_output_delay {*}$scan_clock -max 3.1 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {ev_valid ev_data[*]}]

# Control port
set control_clock [at_mean_arrival aclk]
set control_inputs [get_ports -filter "direction == input" s_axi_*]
set control_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$control_clock -max 7.8 $control_inputs
set_input_delay {*}$control_clock -min 0.0 $control_inputs
set_output_delay {*}$control_clock -max 7.8 $control_outputs
set_output_delay {*}$control_clock -min 0.0 $control_outputs

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
