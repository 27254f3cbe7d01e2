# Correlator partition mda_corr
include = "signoff/mda_corr.limits.toml"
design = "designs/mda_corr.json"

[files]
synth = "build/mda_corr/synth.v"
def = "build/mda_corr/final.def"
gds = "build/mda_corr/final.gds"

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

# Partition port budgets: 40% of the period on every port, counted from the
# mean clock arrival, until flat timing revises them.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.4012]
output_ns = [0.0, 3.4012]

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
