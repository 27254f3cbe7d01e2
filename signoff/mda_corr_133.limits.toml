# Teesta-MDA correlator partition, 133 MHz speed grade (mda_corr_133): the
# specification's limits. The grade has the function, outline and cell
# budget of the 117.6 MHz partition; only the core clock is faster.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is 16,000 cells at 16 lag lanes; this is the ceiling.
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock 133.3 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# The grade keeps the 117.6 MHz partition's outline, 1,105.92 x 540.54 um
# (597,794 um2), under the same goal.
[[goal]]
figure = "die_area_um2"
max = 601100

# Power at the workload, on the same run, corner and period as release 1.4
# (13.23 mW, the lanes already gated): at least 9% less.
[[goal]]
figure = "power_mw"
max = 12.0
