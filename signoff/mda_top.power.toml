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
  ["TopMetal2", 1.0, 2208.21], ["TopMetal2", 1404.84, 1128.21], ["TopMetal2", 1404.84, 1188.21], ["TopMetal2", 1404.84, 1248.21],
  ["TopMetal2", 1404.84, 1308.21], ["TopMetal2", 1404.84, 1368.21], ["TopMetal2", 1404.84, 1428.21], ["TopMetal2", 1404.84, 1488.21],
  ["TopMetal2", 1404.84, 1548.21], ["TopMetal2", 1404.84, 1608.21], ["TopMetal2", 1404.84, 1668.21], ["TopMetal2", 1404.84, 1728.21],
  ["TopMetal2", 1404.84, 1788.21], ["TopMetal2", 1404.84, 1848.21], ["TopMetal2", 1404.84, 1908.21], ["TopMetal2", 1404.84, 1968.21],
  ["TopMetal2", 1404.84, 2028.21], ["TopMetal2", 1404.84, 2088.21], ["TopMetal2", 1404.84, 2148.21], ["TopMetal2", 1404.84, 2208.21],
  ["TopMetal2", 2814.68, 48.21], ["TopMetal2", 2814.68, 108.21], ["TopMetal2", 2814.68, 168.21], ["TopMetal2", 2814.68, 228.21],
  ["TopMetal2", 2814.68, 288.21], ["TopMetal2", 2814.68, 348.21], ["TopMetal2", 2814.68, 408.21], ["TopMetal2", 2814.68, 468.21],
  ["TopMetal2", 2814.68, 528.21], ["TopMetal2", 2814.68, 588.21], ["TopMetal2", 2814.68, 648.21], ["TopMetal2", 2814.68, 708.21],
  ["TopMetal2", 2814.68, 768.21], ["TopMetal2", 2814.68, 828.21], ["TopMetal2", 2814.68, 888.21], ["TopMetal2", 2814.68, 948.21],
  ["TopMetal2", 2814.68, 1008.21], ["TopMetal2", 2814.68, 1068.21],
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
  ["TopMetal2", 1.0, 2178.21], ["TopMetal2", 1404.84, 1158.21], ["TopMetal2", 1404.84, 1218.21], ["TopMetal2", 1404.84, 1278.21],
  ["TopMetal2", 1404.84, 1338.21], ["TopMetal2", 1404.84, 1398.21], ["TopMetal2", 1404.84, 1458.21], ["TopMetal2", 1404.84, 1518.21],
  ["TopMetal2", 1404.84, 1578.21], ["TopMetal2", 1404.84, 1638.21], ["TopMetal2", 1404.84, 1698.21], ["TopMetal2", 1404.84, 1758.21],
  ["TopMetal2", 1404.84, 1818.21], ["TopMetal2", 1404.84, 1878.21], ["TopMetal2", 1404.84, 1938.21], ["TopMetal2", 1404.84, 1998.21],
  ["TopMetal2", 1404.84, 2058.21], ["TopMetal2", 1404.84, 2118.21], ["TopMetal2", 1404.84, 2178.21], ["TopMetal2", 2814.68, 18.21],
  ["TopMetal2", 2814.68, 78.21], ["TopMetal2", 2814.68, 138.21], ["TopMetal2", 2814.68, 198.21], ["TopMetal2", 2814.68, 258.21],
  ["TopMetal2", 2814.68, 318.21], ["TopMetal2", 2814.68, 378.21], ["TopMetal2", 2814.68, 438.21], ["TopMetal2", 2814.68, 498.21],
  ["TopMetal2", 2814.68, 558.21], ["TopMetal2", 2814.68, 618.21], ["TopMetal2", 2814.68, 678.21], ["TopMetal2", 2814.68, 738.21],
  ["TopMetal2", 2814.68, 798.21], ["TopMetal2", 2814.68, 858.21], ["TopMetal2", 2814.68, 918.21], ["TopMetal2", 2814.68, 978.21],
  ["TopMetal2", 2814.68, 1038.21], ["TopMetal2", 2814.68, 1098.21],
]
