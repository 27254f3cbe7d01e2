# Supply points of the top for sign-off's static drop, where its TopMetal2
# straps meet the die's edges: the west edge, the east edge of the south
# half and the notch's east-facing edge. Written by scripts/power_sources.py
# from the top's routed DEF (make power-sources), and never edited by hand.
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
