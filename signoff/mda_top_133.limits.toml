# Teesta-MDA top level, 133 MHz speed grade (mda_top_133): the
# specification's limits. The grade has the function, outline, pins and
# cell budget of the 117.6 MHz top; only the core clock is faster. The
# neighbours' delays at the ports stay in nanoseconds, since the circuits
# and the wires behind them do not change with the grade.
kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top's own logic is 13,000 cells; this is the ceiling.
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Crossings between clk and rp_clk are bounded by one core period.
[timing]
max_delay_ns = 7.5

# Core clock 133.3 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

# Register port at 50 MHz, asynchronous to the core clock
[[timing.clock]]
name = "rp_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Look input from the azimuth FFT engine: 3.4 ns
[[timing.port]]
name = "lk_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# Results to a consumer across the die: 4.25 ns
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

# Register port: 9 ns each way on rp_clk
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

# The same patch in time at 7.5 ns: 38.4 us, within 1%.
[[goal]]
figure = "patch_time_ns"
value = "bench_patch_cycles * 7.5"
max = 38784

# The grade keeps the 117.6 MHz top's outline, the L in a bounding box of
# W 2,815.68 x H 2,226.42 um (6,268,886 um2), under the same goal.
[[goal]]
figure = "die_area_um2"
max = 6300000

# Power at the workload, on the same run, corner and period as release 1.4
# (84.85 mW with one clock gate in the design): at least 10% less.
[[goal]]
figure = "power_mw"
max = 76.3
