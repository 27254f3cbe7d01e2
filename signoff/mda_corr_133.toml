# Correlator partition of the 133 MHz grade
include = "signoff/mda_corr_133.limits.toml"
name = "mda_corr_133"
design = "designs/mda_corr_133.json"

[files]
synth = "build/mda_corr_133/synth.v"
def = "build/mda_corr_133/final.def"
gds = "build/mda_corr_133/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mda_corr_133.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mda_corr_133.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The partition is tested where it stands, so the bench also holds the top's banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Partition port budgets, counted from the mean clock arrival. They started
# from the 117.6 MHz grade's, since the top's wires and registers behind these
# ports are alike, and were revised once from flat timing of the grade's two
# routed levels (runs/grade_133.rst). The ports that meet a register at the
# pin then took half the period, since the top's paths to them moved by up
# to 0.8 ns between builds of the top.
[[timing.port]]
name = "pt_start"
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "pt_cfg*"
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "rd_a_valid"
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "rd_a_data*"
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "rd_b_valid"
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "rd_b_data*"
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "pk_ready"
modes = ["func"]
input_ns = [0.05, 3.75]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.2, 4.3]

[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "pt_done"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "rd_a_req"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "rd_a_addr*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "rd_b_req"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "rd_b_addr*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "pk_valid"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "pk_data*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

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
