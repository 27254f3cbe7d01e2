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

# Outline at RTL freeze: 52% utilization of the area left by the surface
# SRAM and its halo (588.0 x 1,020.6 um at 52.1%).
[[goal]]
figure = "die_area_um2"
max = 601100
