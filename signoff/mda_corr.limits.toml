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
