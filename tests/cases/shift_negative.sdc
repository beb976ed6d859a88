# Shift constraints that the layout cannot meet

# Shift clocks
# A 1 ns period misses setup and a 5 ns hold uncertainty misses hold, at both corners.
create_clock -name core_clk -period 1.0 [get_ports core_clk]
create_clock -name aclk -period 1.0 [get_ports aclk]
create_clock -name rx0_clk -period 1.0 [get_ports rx0_clk]
create_clock -name rx1_clk -period 1.0 [get_ports rx1_clk]
set_clock_uncertainty -hold 5.0 [all_clocks]
set_propagated_clock [all_clocks]

# Test controls
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
