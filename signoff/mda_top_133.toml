# Top level of the 133 MHz grade
# The grade keeps the released top's supply points, which the footprint check
# holds (make check-footprint-133), so it reads the same power sources.
include = ["signoff/mda_top_133.limits.toml", "signoff/mda_top.power.toml"]
name = "mda_top_133"
design = "designs/mda_top_133.json"
# A 3 mm die with four hardened partitions and eight banks: every tool gets
# four times its usual time
patience = 4

[files]
synth = "build/mda_top_133/synth.v"
def = "build/mda_top_133/final.def"
gds = "build/mda_top_133/final.gds"

# The kit's extra rules take about half an hour on this die, in parts side
# by side. They are judged on every run; a release run over 10,000 cells
# leaves them out by the command's own rule.
[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/mda_top_133.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mda_top_133.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The surface SRAM inside each partition
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The grade's correlator partition, read through the views that it writes
# from its routed database, one corner to a session
[[macro]]
name = "mda_corr"
lef = "build/mda_corr_133/views/mda_corr_133.lef"
gds = "build/mda_corr_133/final.gds"
lib = { slow = "build/mda_corr_133/views/mda_corr_133_slow.lib", typical = "build/mda_corr_133/views/mda_corr_133_typ.lib", fast = "build/mda_corr_133/views/mda_corr_133_fast.lib" }
report = "build/signoff/mda_corr_133/report.json"

# Test ports in functional mode: a quarter of the period of the clock that
# each chain shifts on, as in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 25]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_pct = [0, 25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 25]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and stitched by the layout flow, and the RTL ties their scan outputs low"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["lk_side[5]", "lk_side[6]", "lk_side[7]"]
reason = "reserved sideband bits, which the ingest ignores"

[[allow]]
what = "unread_input"
names = ["rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]",
  "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]"]
reason = "no register field lies above bit 20, and writes to reserved bits are ignored, so synthesis drops their pin registers"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rp_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at once and released through the two-stage reset synchronizer of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "rp_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in shift, and the tester holds both resets inactive"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "test mode pin, held by the tester and constant in every mode"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_rp_frontend.xreq_level", "u_reg_file.xack_level"]
reason = "request level into clk and acknowledge level into rp_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rp_frontend.xreq_we", "u_rp_frontend.xreq_addr", "u_rp_frontend.xreq_wdata", "u_reg_file.xack_rdata"]
reason = "held stable while the level that goes with them is high, and captured only once its synchronized copy is seen"
