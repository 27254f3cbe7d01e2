# Top level mda_top
include = "signoff/mda_top.limits.toml"
name = "mda_top_eco"
design = "designs/mda_top_eco.json"
# A 3 mm die with four hardened partitions and eight banks: every tool gets
# four times its usual time
patience = 4

[files]
synth = "build/mda_top_eco/synth.v"
def = "build/mda_top_eco/final.def"
gds = "build/mda_top_eco/final.gds"

# The top is not touched by the partition's ECO. Its DEF is the frozen one,
# byte for byte (make gds-top-eco fails otherwise), and only its GDS is merged
# again with the ECO partition's. There is no [frozen] table, because sign-off
# refuses one whose start is the final layout itself.

# The kit's extra rules run on one core and take over an hour on this die.
# They are left out, as at a release of a design over 10,000 cells.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/mda_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mda_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The surface SRAM inside each partition
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The correlator partition after its ECO, read through the views that it
# writes from its routed database, one corner to a session
[[macro]]
name = "mda_corr"
lef = "build/mda_corr_eco/views/mda_corr.lef"
gds = "build/mda_corr_eco/final.gds"
lib = { slow = "build/mda_corr_eco/views/mda_corr_slow.lib", typical = "build/mda_corr_eco/views/mda_corr_typ.lib", fast = "build/mda_corr_eco/views/mda_corr_fast.lib" }
report = "build/signoff/mda_corr_eco/report.json"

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

# Supply
# Fed where the TopMetal2 straps meet the die's edges: the west edge, the east
# edge of the south half and the notch's east-facing edge.
[power]
sources.VDD = [
  ["TopMetal2", 1.0, 98.76], ["TopMetal2", 1.0, 158.76], ["TopMetal2", 1.0, 218.76], ["TopMetal2", 1.0, 278.76],
  ["TopMetal2", 1.0, 338.76], ["TopMetal2", 1.0, 398.76], ["TopMetal2", 1.0, 458.76], ["TopMetal2", 1.0, 518.76],
  ["TopMetal2", 1.0, 578.76], ["TopMetal2", 1.0, 638.76], ["TopMetal2", 1.0, 698.76], ["TopMetal2", 1.0, 758.76],
  ["TopMetal2", 1.0, 818.76], ["TopMetal2", 1.0, 878.76], ["TopMetal2", 1.0, 938.76], ["TopMetal2", 1.0, 998.76],
  ["TopMetal2", 1.0, 1058.76], ["TopMetal2", 1.0, 1118.76], ["TopMetal2", 1.0, 1178.76], ["TopMetal2", 1.0, 1238.76],
  ["TopMetal2", 1.0, 1298.76], ["TopMetal2", 1.0, 1358.76], ["TopMetal2", 1.0, 1418.76], ["TopMetal2", 1.0, 1478.76],
  ["TopMetal2", 1.0, 1538.76], ["TopMetal2", 1.0, 1598.76], ["TopMetal2", 1.0, 1658.76], ["TopMetal2", 1.0, 1718.76],
  ["TopMetal2", 1.0, 1778.76], ["TopMetal2", 1.0, 1838.76], ["TopMetal2", 1.0, 1898.76], ["TopMetal2", 1.0, 1958.76],
  ["TopMetal2", 1.0, 2018.76], ["TopMetal2", 1.0, 2078.76], ["TopMetal2", 1.0, 2138.76], ["TopMetal2", 1520.04, 1118.76],
  ["TopMetal2", 1520.04, 1178.76], ["TopMetal2", 1520.04, 1238.76], ["TopMetal2", 1520.04, 1298.76], ["TopMetal2", 1520.04, 1358.76],
  ["TopMetal2", 1520.04, 1418.76], ["TopMetal2", 1520.04, 1478.76], ["TopMetal2", 1520.04, 1538.76], ["TopMetal2", 1520.04, 1598.76],
  ["TopMetal2", 1520.04, 1658.76], ["TopMetal2", 1520.04, 1718.76], ["TopMetal2", 1520.04, 1778.76], ["TopMetal2", 1520.04, 1838.76],
  ["TopMetal2", 1520.04, 1898.76], ["TopMetal2", 1520.04, 1958.76], ["TopMetal2", 1520.04, 2018.76], ["TopMetal2", 1520.04, 2078.76],
  ["TopMetal2", 1520.04, 2138.76], ["TopMetal2", 3045.08, 98.76], ["TopMetal2", 3045.08, 158.76], ["TopMetal2", 3045.08, 218.76],
  ["TopMetal2", 3045.08, 278.76], ["TopMetal2", 3045.08, 338.76], ["TopMetal2", 3045.08, 398.76], ["TopMetal2", 3045.08, 458.76],
  ["TopMetal2", 3045.08, 518.76], ["TopMetal2", 3045.08, 578.76], ["TopMetal2", 3045.08, 638.76], ["TopMetal2", 3045.08, 698.76],
  ["TopMetal2", 3045.08, 758.76], ["TopMetal2", 3045.08, 818.76], ["TopMetal2", 3045.08, 878.76], ["TopMetal2", 3045.08, 938.76],
  ["TopMetal2", 3045.08, 998.76], ["TopMetal2", 3045.08, 1058.76],
]
sources.VSS = [
  ["TopMetal2", 1.0, 68.76], ["TopMetal2", 1.0, 128.76], ["TopMetal2", 1.0, 188.76], ["TopMetal2", 1.0, 248.76],
  ["TopMetal2", 1.0, 308.76], ["TopMetal2", 1.0, 368.76], ["TopMetal2", 1.0, 428.76], ["TopMetal2", 1.0, 488.76],
  ["TopMetal2", 1.0, 548.76], ["TopMetal2", 1.0, 608.76], ["TopMetal2", 1.0, 668.76], ["TopMetal2", 1.0, 728.76],
  ["TopMetal2", 1.0, 788.76], ["TopMetal2", 1.0, 848.76], ["TopMetal2", 1.0, 908.76], ["TopMetal2", 1.0, 968.76],
  ["TopMetal2", 1.0, 1028.76], ["TopMetal2", 1.0, 1088.76], ["TopMetal2", 1.0, 1148.76], ["TopMetal2", 1.0, 1208.76],
  ["TopMetal2", 1.0, 1268.76], ["TopMetal2", 1.0, 1328.76], ["TopMetal2", 1.0, 1388.76], ["TopMetal2", 1.0, 1448.76],
  ["TopMetal2", 1.0, 1508.76], ["TopMetal2", 1.0, 1568.76], ["TopMetal2", 1.0, 1628.76], ["TopMetal2", 1.0, 1688.76],
  ["TopMetal2", 1.0, 1748.76], ["TopMetal2", 1.0, 1808.76], ["TopMetal2", 1.0, 1868.76], ["TopMetal2", 1.0, 1928.76],
  ["TopMetal2", 1.0, 1988.76], ["TopMetal2", 1.0, 2048.76], ["TopMetal2", 1.0, 2108.76], ["TopMetal2", 1.0, 2168.76],
  ["TopMetal2", 1520.04, 1148.76], ["TopMetal2", 1520.04, 1208.76], ["TopMetal2", 1520.04, 1268.76], ["TopMetal2", 1520.04, 1328.76],
  ["TopMetal2", 1520.04, 1388.76], ["TopMetal2", 1520.04, 1448.76], ["TopMetal2", 1520.04, 1508.76], ["TopMetal2", 1520.04, 1568.76],
  ["TopMetal2", 1520.04, 1628.76], ["TopMetal2", 1520.04, 1688.76], ["TopMetal2", 1520.04, 1748.76], ["TopMetal2", 1520.04, 1808.76],
  ["TopMetal2", 1520.04, 1868.76], ["TopMetal2", 1520.04, 1928.76], ["TopMetal2", 1520.04, 1988.76], ["TopMetal2", 1520.04, 2048.76],
  ["TopMetal2", 1520.04, 2108.76], ["TopMetal2", 1520.04, 2168.76], ["TopMetal2", 3045.08, 68.76], ["TopMetal2", 3045.08, 128.76],
  ["TopMetal2", 3045.08, 188.76], ["TopMetal2", 3045.08, 248.76], ["TopMetal2", 3045.08, 308.76], ["TopMetal2", 3045.08, 368.76],
  ["TopMetal2", 3045.08, 428.76], ["TopMetal2", 3045.08, 488.76], ["TopMetal2", 3045.08, 548.76], ["TopMetal2", 3045.08, 608.76],
  ["TopMetal2", 3045.08, 668.76], ["TopMetal2", 3045.08, 728.76], ["TopMetal2", 3045.08, 788.76], ["TopMetal2", 3045.08, 848.76],
  ["TopMetal2", 3045.08, 908.76], ["TopMetal2", 3045.08, 968.76], ["TopMetal2", 3045.08, 1028.76], ["TopMetal2", 3045.08, 1088.76],
]
