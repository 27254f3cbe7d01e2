# Correlator partition mda_corr
include = "signoff/mda_corr.limits.toml"
name = "mda_corr_eco"
design = "designs/mda_corr_eco.json"

[files]
synth = "build/mda_corr_eco/synth.v"
def = "build/mda_corr_eco/final.def"
gds = "build/mda_corr_eco/final.gds"

# The invalid-mark ECO on the routed partition, wired from spare cells by
# metal and vias alone. Metal5, TopMetal1 and their vias are held, so that the
# change costs the masks of Metal1 to Metal4 and Via1 to Via3.
# spare_00_inv_a, spare_00_o21ai and spare_00_nand3 take the new logic of
# bit 31, and _22527_, the AND gate that held bit 31 at 0, stays in place
# with its inputs tied low. u_peak.pk_mark_q loads peak_end_q | ~curv_sign_q
# under pk_load, which is the change itself.
[frozen]
start = "build/mda_corr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers", "logic"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1"]
except = ["u_peak.pk_mark_q"]
reason = "u_peak.pk_mark_q takes the new invalid mark"

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets whose pins change are the three nets between the spares and the
# register, the four signals that they read, the old input of the register,
# the two inputs of the tied-off gate, and up to three tie nets that the
# spares leave or the tied-off gate joins, 13 in all. Three more are allowed
# for neighbours that the router moves aside on the lower layers.
[[goal]]
figure = "nets_rerouted"
max = 16

[[mode]]
name = "func"
sdc = ["constraints/mda_corr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mda_corr.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The partition is tested where it stands, so the bench also holds the top's banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Partition port budgets, counted from the mean clock arrival. They started at
# 40% of the period on every port and were revised once from flat timing of
# both routed levels (runs/flat_timing.rst).
[[timing.port]]
name = "pt_start"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "pt_cfg*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "rd_a_valid"
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = "rd_a_data*"
modes = ["func"]
input_ns = [0.0, 2.4]

[[timing.port]]
name = "rd_b_valid"
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = "rd_b_data*"
modes = ["func"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = "pk_ready"
modes = ["func"]
input_ns = [0.1, 3.5]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.6, 3.9]

[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "pt_done"
modes = ["func"]
output_ns = [0.05, 1.7]

[[timing.port]]
name = "rd_a_req"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "rd_a_addr*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "rd_b_req"
modes = ["func"]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "rd_b_addr*"
modes = ["func"]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "pk_valid"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "pk_data*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 13.8]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.2]
output_ns = [0.0, 11.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and the RTL ties the scan outputs low"

# Bits 15:11 of the settings word are reserved and always 0 at the port
[[allow]]
what = "unread_input"
names = ["pt_cfg[11]", "pt_cfg[12]", "pt_cfg[13]", "pt_cfg[14]", "pt_cfg[15]"]
reason = "pt_cfg bits 15:11 are reserved and 0, as the interface states, so the partition never reads them"
