# Teesta-MDA correlator partition, mda_corr: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# Planned size is 16,000 cells at 16 lag lanes; this is the ceiling.
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.503
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Die-area goal set at RTL freeze from 52% utilization of the area left by
# the surface SRAM and its halo. The outline is 1,105.92 x 540.54 um
# (597,794 um2) from release 1.1 on; up to release 1.0 it was
# 588.0 x 1,020.6 um.
[[goal]]
figure = "die_area_um2"
max = 601100
