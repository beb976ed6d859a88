# Shift constraints with names that match nothing

# Shift clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name aclk -period 40.0 [get_ports aclk]
create_clock -name rx0_clk -period 40.0 [get_ports rx0_clk]
create_clock -name rx1_clk -period 40.0 [get_ports rx1_clk]
set_propagated_clock [all_clocks]

# Test controls
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Unknown port
set_input_delay -clock core_clk 10.0 [get_ports scan_enable]

# Empty list
# The block has no bidirectional port, so the filter keeps nothing.
set_false_path -from [get_ports -filter "direction == bidirect" *]

# Unknown clock
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
