# Top level mda_top
include = "signoff/mda_top.limits.toml"
design = "design.json"
# A 3 mm die with four hardened partitions and eight banks: every tool gets
# four times its usual time
patience = 4

[files]
synth = "build/mda_top/synth.v"
def = "build/mda_top/final.def"
gds = "build/mda_top/final.gds"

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

# The correlator partition, hardened by its own flow and read through the
# views that it writes from its routed database, one corner to a session
[[macro]]
name = "mda_corr"
lef = "build/mda_corr/views/mda_corr.lef"
gds = "build/mda_corr/final.gds"
lib = { slow = "build/mda_corr/views/mda_corr_slow.lib", typical = "build/mda_corr/views/mda_corr_typ.lib", fast = "build/mda_corr/views/mda_corr_fast.lib" }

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
# edge of the south half and the notch's east-facing edge. The points are
# written by scripts/power_sources.py from the routed DEF.
[power]
sources.VDD = [
  ["TopMetal2", 1.0, 48.21], ["TopMetal2", 1.0, 108.21], ["TopMetal2", 1.0, 168.21], ["TopMetal2", 1.0, 228.21],
  ["TopMetal2", 1.0, 288.21], ["TopMetal2", 1.0, 348.21], ["TopMetal2", 1.0, 408.21], ["TopMetal2", 1.0, 468.21],
  ["TopMetal2", 1.0, 528.21], ["TopMetal2", 1.0, 588.21], ["TopMetal2", 1.0, 648.21], ["TopMetal2", 1.0, 708.21],
  ["TopMetal2", 1.0, 768.21], ["TopMetal2", 1.0, 828.21], ["TopMetal2", 1.0, 888.21], ["TopMetal2", 1.0, 948.21],
  ["TopMetal2", 1.0, 1008.21], ["TopMetal2", 1.0, 1068.21], ["TopMetal2", 1.0, 1128.21], ["TopMetal2", 1.0, 1188.21],
  ["TopMetal2", 1.0, 1248.21], ["TopMetal2", 1.0, 1308.21], ["TopMetal2", 1.0, 1368.21], ["TopMetal2", 1.0, 1428.21],
  ["TopMetal2", 1.0, 1488.21], ["TopMetal2", 1.0, 1548.21], ["TopMetal2", 1.0, 1608.21], ["TopMetal2", 1.0, 1668.21],
  ["TopMetal2", 1.0, 1728.21], ["TopMetal2", 1.0, 1788.21], ["TopMetal2", 1.0, 1848.21], ["TopMetal2", 1.0, 1908.21],
  ["TopMetal2", 1.0, 1968.21], ["TopMetal2", 1.0, 2028.21], ["TopMetal2", 1.0, 2088.21], ["TopMetal2", 1.0, 2148.21],
  ["TopMetal2", 1.0, 2208.21], ["TopMetal2", 1468.44, 1128.21], ["TopMetal2", 1468.44, 1188.21], ["TopMetal2", 1468.44, 1248.21],
  ["TopMetal2", 1468.44, 1308.21], ["TopMetal2", 1468.44, 1368.21], ["TopMetal2", 1468.44, 1428.21], ["TopMetal2", 1468.44, 1488.21],
  ["TopMetal2", 1468.44, 1548.21], ["TopMetal2", 1468.44, 1608.21], ["TopMetal2", 1468.44, 1668.21], ["TopMetal2", 1468.44, 1728.21],
  ["TopMetal2", 1468.44, 1788.21], ["TopMetal2", 1468.44, 1848.21], ["TopMetal2", 1468.44, 1908.21], ["TopMetal2", 1468.44, 1968.21],
  ["TopMetal2", 1468.44, 2028.21], ["TopMetal2", 1468.44, 2088.21], ["TopMetal2", 1468.44, 2148.21], ["TopMetal2", 1468.44, 2208.21],
  ["TopMetal2", 2941.88, 48.21], ["TopMetal2", 2941.88, 108.21], ["TopMetal2", 2941.88, 168.21], ["TopMetal2", 2941.88, 228.21],
  ["TopMetal2", 2941.88, 288.21], ["TopMetal2", 2941.88, 348.21], ["TopMetal2", 2941.88, 408.21], ["TopMetal2", 2941.88, 468.21],
  ["TopMetal2", 2941.88, 528.21], ["TopMetal2", 2941.88, 588.21], ["TopMetal2", 2941.88, 648.21], ["TopMetal2", 2941.88, 708.21],
  ["TopMetal2", 2941.88, 768.21], ["TopMetal2", 2941.88, 828.21], ["TopMetal2", 2941.88, 888.21], ["TopMetal2", 2941.88, 948.21],
  ["TopMetal2", 2941.88, 1008.21], ["TopMetal2", 2941.88, 1068.21],
]
sources.VSS = [
  ["TopMetal2", 1.0, 18.21], ["TopMetal2", 1.0, 78.21], ["TopMetal2", 1.0, 138.21], ["TopMetal2", 1.0, 198.21],
  ["TopMetal2", 1.0, 258.21], ["TopMetal2", 1.0, 318.21], ["TopMetal2", 1.0, 378.21], ["TopMetal2", 1.0, 438.21],
  ["TopMetal2", 1.0, 498.21], ["TopMetal2", 1.0, 558.21], ["TopMetal2", 1.0, 618.21], ["TopMetal2", 1.0, 678.21],
  ["TopMetal2", 1.0, 738.21], ["TopMetal2", 1.0, 798.21], ["TopMetal2", 1.0, 858.21], ["TopMetal2", 1.0, 918.21],
  ["TopMetal2", 1.0, 978.21], ["TopMetal2", 1.0, 1038.21], ["TopMetal2", 1.0, 1098.21], ["TopMetal2", 1.0, 1158.21],
  ["TopMetal2", 1.0, 1218.21], ["TopMetal2", 1.0, 1278.21], ["TopMetal2", 1.0, 1338.21], ["TopMetal2", 1.0, 1398.21],
  ["TopMetal2", 1.0, 1458.21], ["TopMetal2", 1.0, 1518.21], ["TopMetal2", 1.0, 1578.21], ["TopMetal2", 1.0, 1638.21],
  ["TopMetal2", 1.0, 1698.21], ["TopMetal2", 1.0, 1758.21], ["TopMetal2", 1.0, 1818.21], ["TopMetal2", 1.0, 1878.21],
  ["TopMetal2", 1.0, 1938.21], ["TopMetal2", 1.0, 1998.21], ["TopMetal2", 1.0, 2058.21], ["TopMetal2", 1.0, 2118.21],
  ["TopMetal2", 1.0, 2178.21], ["TopMetal2", 1468.44, 1158.21], ["TopMetal2", 1468.44, 1218.21], ["TopMetal2", 1468.44, 1278.21],
  ["TopMetal2", 1468.44, 1338.21], ["TopMetal2", 1468.44, 1398.21], ["TopMetal2", 1468.44, 1458.21], ["TopMetal2", 1468.44, 1518.21],
  ["TopMetal2", 1468.44, 1578.21], ["TopMetal2", 1468.44, 1638.21], ["TopMetal2", 1468.44, 1698.21], ["TopMetal2", 1468.44, 1758.21],
  ["TopMetal2", 1468.44, 1818.21], ["TopMetal2", 1468.44, 1878.21], ["TopMetal2", 1468.44, 1938.21], ["TopMetal2", 1468.44, 1998.21],
  ["TopMetal2", 1468.44, 2058.21], ["TopMetal2", 1468.44, 2118.21], ["TopMetal2", 1468.44, 2178.21], ["TopMetal2", 2941.88, 18.21],
  ["TopMetal2", 2941.88, 78.21], ["TopMetal2", 2941.88, 138.21], ["TopMetal2", 2941.88, 198.21], ["TopMetal2", 2941.88, 258.21],
  ["TopMetal2", 2941.88, 318.21], ["TopMetal2", 2941.88, 378.21], ["TopMetal2", 2941.88, 438.21], ["TopMetal2", 2941.88, 498.21],
  ["TopMetal2", 2941.88, 558.21], ["TopMetal2", 2941.88, 618.21], ["TopMetal2", 2941.88, 678.21], ["TopMetal2", 2941.88, 738.21],
  ["TopMetal2", 2941.88, 798.21], ["TopMetal2", 2941.88, 858.21], ["TopMetal2", 2941.88, 918.21], ["TopMetal2", 2941.88, 978.21],
  ["TopMetal2", 2941.88, 1038.21], ["TopMetal2", 2941.88, 1098.21],
]
