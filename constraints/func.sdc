# Functional mode

# Core clock
create_clock -name core_clk -period 7.843 [get_ports core_clk]
set_clock_uncertainty -setup 0.2353 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Control clock
# aclk is core_clk divided by two at the chip from the same pad. Both clocks start at 0, so
# the timer sees them as related and times every crossing as a single-cycle path.
create_clock -name aclk -period 15.686 -waveform {0 7.843} [get_ports aclk]
set_clock_uncertainty -setup 0.4706 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]

# Lane clocks
create_clock -name rx0_clk -period 10.0 [get_ports rx0_clk]
create_clock -name rx1_clk -period 10.0 [get_ports rx1_clk]
set_clock_uncertainty -setup 0.3 [get_clocks {rx0_clk rx1_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {rx0_clk rx1_clk}]

# Propagate clocks behind the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Lane crossings
# The rx clocks are asynchronous to core_clk. Only Gray-coded FIFO pointers and drop counters
# and the synchronized resets cross, each into a two-flop synchronizer. A bound of one core
# period keeps the skew between the bits of a Gray word below one period of either clock.
# Hold has no meaning between asynchronous clocks, so it is cut on these paths only.
foreach lane_clock {rx0_clk rx1_clk} {
  set_max_delay 7.843 -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks core_clk]
  set_max_delay 7.843 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $lane_clock]
  set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $lane_clock]
}

# Scan joints between domains
# aclk and the two rx clocks share no functional path. The chains pass the domains in the
# order core_clk, aclk, rx0_clk, rx1_clk, and each change of domain goes through a lockup
# latch (scan_lockup_*) that is clocked by the domain before it. The path from a latch into
# rx0_clk or rx1_clk is timed in this mode although scan_en holds every scan flop on its
# functional input. The latches are added with the chains after the first placement, so
# these exceptions are set only where they exist.
set lockup_enables [get_pins -quiet scan_lockup_*/GATE_N]
if {[llength $lockup_enables]} {
  # Bound the aclk to rx0_clk joint by one rx period, because the clocks are asynchronous
  set_max_delay 10.0 -ignore_clock_latency -from $lockup_enables -to [get_clocks rx0_clk]
  # Cut hold on that joint, which has no fixed phase between the clocks
  set_false_path -hold -from $lockup_enables -to [get_clocks rx0_clk]
  # Bound the rx0_clk to rx1_clk joint by one rx period, because the clocks are asynchronous
  set_max_delay 10.0 -ignore_clock_latency -from $lockup_enables -to [get_clocks rx1_clk]
  # Cut hold on that joint, which has no fixed phase between the clocks
  set_false_path -hold -from $lockup_enables -to [get_clocks rx1_clk]
}

# Test controls
# scan_en and scan_mode are 0 in functional mode. This opens no clock gate by its test enable
# and lets every synchronized reset through.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk aclk rx0_clk rx1_clk}]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Asynchronous resets
# Each reset is asserted asynchronously and released through a two-flop synchronizer in its
# own domain. The bound keeps the assertion within one core period of every flop that it
# clears, and hold is cut because the release is timed behind the synchronizer.
set reset_ports [get_ports {core_rst_n aresetn rx0_rst_n rx1_rst_n}]
if {[info exists ::synthesis_run] && $::synthesis_run} {
  # Time the resets and test controls as plain inputs in synthesis only. An exception or an
  # untimed input ahead of an asynchronous clear keeps synthesis from turning the enables of
  # the registers behind it into clock gates.
  set_input_delay 1.0 -clock core_clk $reset_ports
  set_input_delay 1.0 -clock core_clk [get_ports {scan_en scan_mode}]
} else {
  set_max_delay 7.843 -from $reset_ports
  set_false_path -hold -from $reset_ports
}

# Hit lanes
# The lane clock is forwarded with the data, so the budget counts from the clock pin.
set_input_delay -clock rx0_clk -max 4.5 [get_ports {rx0_hit_valid rx0_hit_data[*]}]
set_input_delay -clock rx0_clk -min 0.5 [get_ports {rx0_hit_valid rx0_hit_data[*]}]
set_input_delay -clock rx1_clk -max 4.5 [get_ports {rx1_hit_valid rx1_hit_data[*]}]
set_input_delay -clock rx1_clk -min 0.5 [get_ports {rx1_hit_valid rx1_hit_data[*]}]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Entry events
set event_clock [at_mean_arrival core_clk]
set_input_delay {*}$event_clock -max 3.1 [get_ports ev_ready]
set_input_delay {*}$event_clock -min 0.0 [get_ports ev_ready]
set_output_delay {*}$event_clock -max 3.1 [get_ports {ev_valid ev_data[*]}]
set_output_delay {*}$event_clock -min 0.0 [get_ports {ev_valid ev_data[*]}]

# Control port
set control_clock [at_mean_arrival aclk]
set control_inputs [get_ports -filter "direction == input" s_axi_*]
set control_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$control_clock -max 7.8 $control_inputs
set_input_delay {*}$control_clock -min 0.0 $control_inputs
set_output_delay {*}$control_clock -max 7.8 $control_outputs
set_output_delay {*}$control_clock -min 0.0 $control_outputs

# Scan ports
# The chains are idle in functional mode, but the ports keep a delay so that every path from
# and to them stays timed once the chains are stitched.
set scan_clock [at_mean_arrival core_clk]
set_input_delay {*}$scan_clock -max 1.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
