# Cording-SCC compact derivative sign-off limits, from the specification: the
# block of release 1.3 on an outline that fits a slot of 2,880 x 2,310 um

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 32,000 standard cells; sign-off holds the synthesized
# netlist to 1.5 times this setting
cells = 64000

# reg_clk is clk divided by two, rising edges aligned
related_clocks = [["clk", "reg_clk"]]

[limits]
ir_drop_pct = 2

[timing]
max_slew_ns = 1.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func", "func_unaged"]
period_ns = 11.625
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "func_unaged"]
period_ns = 23.25
uncertainty_ns = [0.05, 0.35]

# scan shift, both clock pins at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "shift_unaged"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

# tdm, west, mapper adjacent
[[timing.port]]
name = "tdm_*"
modes = ["func", "func_unaged"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

# packet streams, east
[[timing.port]]
name = "m_axis_*"
modes = ["func", "func_unaged"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = "s_axis_*"
modes = ["func", "func_unaged"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

# configuration, north, on reg_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func", "func_unaged"]
input_ns = [0.0, 11.6]
output_ns = [0.0, 11.6]

# resets, scan and bist controls, north
[[timing.port]]
name = "*"
modes = ["func", "func_unaged"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift", "shift_unaged"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# interval end strobe to last packet word, all 63 E1 fully active
[[goal]]
figure = "bench_drain_cycles"
max = 3440

# playout request to data, core cycles
[[goal]]
figure = "bench_playout_cycles"
max = 5

# outline of the compact derivative: within the slot of 2,880 um east-west by
# 2,310 um north-south, long side east-west
[[goal]]
figure = "die_width_um"
max = 2880

[[goal]]
figure = "die_height_um"
max = 2310

[[goal]]
figure = "die_area_um2"
max = 6652800
