# Teesta-MDA top level, mda_top: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic is 13,000 cells; this is the ceiling.
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.503
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "rp_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "lk_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# One patch every 5,120 cycles at five looks, within 1%.
[[goal]]
figure = "bench_patch_cycles"
max = 5171

# Outline at 52% utilization of the area left by the banks, the partitions,
# their halos and the notch, as the die's bounding box with the notch
# included: 407,142 um2 of cells need 782,965 um2 of free area, which with
# release 1.0's core margins and halos is W 2,831 x H 2,226.42 um.
[[goal]]
figure = "die_area_um2"
max = 6300000
