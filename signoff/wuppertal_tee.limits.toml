# wuppertal_tee sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 105,000 cells, since synthesis settings alone move the count by half
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks: 127.5 MHz core, 63.75 MHz control, 100 MHz lane clocks; setup uncertainty 3% of each period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.843
uncertainty_ns = [0.05, 0.2353]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 15.686
uncertainty_ns = [0.05, 0.4706]

[[timing.clock]]
name = ["rx0_clk", "rx1_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# Scan shift at 25 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Hit lanes: the rx clock is forwarded with the data, so the budget counts from the clock pin
[[timing.port]]
name = ["rx0_hit_*", "rx1_hit_*"]
modes = ["func"]
input_ns = [0.5, 4.5]
against = "pin"

# Entry events to the output framer
[[timing.port]]
name = ["ev_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# AXI4-Lite control port across the die
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = ["core_clk", "aclk", "rx0_clk", "rx1_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Ingest throughput of the full-rate workload: one hit per cycle is 127.5 M hits/s, less about 1% for the measurement window
[[goal]]
figure = "bench_ingest_mhits_per_s"
min = 126.0

# Outline fixed at RTL freeze: 62% utilization of the frozen design's cells and macros, 1.25:1, within 7 mm2
[[goal]]
figure = "die_area_um2"
max = 6346000.0
