# ============================================================================
# marjoram_ipf.power.toml : supply feed points, revision A
# ============================================================================

# The chip grid's M8 straps cross the block's M7 supply straps at a 20 um
# pitch for each rail, VDD at y = 10 + 20k um and VSS at y = 20 + 20k um, and
# feed them there. The two tables are generated from the final layout's M7
# straps by scripts/power_sources.py (make power-sources checks them). The
# macros' added power is the locked limits' own.
[power]
sources.VDD = [
  ["M7", 3.888, 10.0], ["M7", 3.888, 30.0], ["M7", 3.888, 50.0], ["M7", 3.888, 70.0],
  ["M7", 3.888, 90.0], ["M7", 3.888, 110.0], ["M7", 3.888, 130.0], ["M7", 3.888, 150.0],
  ["M7", 3.888, 170.0], ["M7", 14.128, 10.0], ["M7", 14.128, 30.0], ["M7", 14.128, 50.0],
  ["M7", 14.128, 70.0], ["M7", 14.128, 90.0], ["M7", 14.128, 110.0], ["M7", 14.128, 130.0],
  ["M7", 14.128, 150.0], ["M7", 14.128, 170.0], ["M7", 24.368, 10.0], ["M7", 24.368, 30.0],
  ["M7", 24.368, 50.0], ["M7", 24.368, 70.0], ["M7", 24.368, 90.0], ["M7", 24.368, 110.0],
  ["M7", 24.368, 130.0], ["M7", 24.368, 150.0], ["M7", 24.368, 170.0], ["M7", 34.608, 10.0],
  ["M7", 34.608, 30.0], ["M7", 34.608, 50.0], ["M7", 34.608, 70.0], ["M7", 34.608, 90.0],
  ["M7", 34.608, 110.0], ["M7", 34.608, 130.0], ["M7", 34.608, 150.0], ["M7", 34.608, 170.0],
  ["M7", 44.848, 10.0], ["M7", 44.848, 30.0], ["M7", 44.848, 50.0], ["M7", 44.848, 70.0],
  ["M7", 44.848, 90.0], ["M7", 44.848, 110.0], ["M7", 44.848, 130.0], ["M7", 44.848, 150.0],
  ["M7", 44.848, 170.0], ["M7", 55.088, 10.0], ["M7", 55.088, 30.0], ["M7", 55.088, 50.0],
  ["M7", 55.088, 70.0], ["M7", 55.088, 90.0], ["M7", 55.088, 110.0], ["M7", 55.088, 130.0],
  ["M7", 55.088, 150.0], ["M7", 55.088, 170.0], ["M7", 65.328, 10.0], ["M7", 65.328, 30.0],
  ["M7", 65.328, 50.0], ["M7", 65.328, 70.0], ["M7", 65.328, 90.0], ["M7", 65.328, 110.0],
  ["M7", 65.328, 130.0], ["M7", 65.328, 150.0], ["M7", 65.328, 170.0], ["M7", 75.568, 10.0],
  ["M7", 75.568, 30.0], ["M7", 75.568, 50.0], ["M7", 75.568, 70.0], ["M7", 75.568, 90.0],
  ["M7", 75.568, 110.0], ["M7", 75.568, 130.0], ["M7", 75.568, 150.0], ["M7", 75.568, 170.0],
  ["M7", 85.808, 10.0], ["M7", 85.808, 30.0], ["M7", 85.808, 50.0], ["M7", 85.808, 70.0],
  ["M7", 85.808, 90.0], ["M7", 85.808, 110.0], ["M7", 85.808, 130.0], ["M7", 85.808, 150.0],
  ["M7", 85.808, 170.0], ["M7", 96.048, 10.0], ["M7", 96.048, 30.0], ["M7", 96.048, 50.0],
  ["M7", 96.048, 70.0], ["M7", 96.048, 90.0], ["M7", 96.048, 110.0], ["M7", 96.048, 130.0],
  ["M7", 96.048, 150.0], ["M7", 96.048, 170.0], ["M7", 106.288, 10.0], ["M7", 106.288, 30.0],
  ["M7", 106.288, 50.0], ["M7", 106.288, 70.0], ["M7", 106.288, 90.0], ["M7", 106.288, 110.0],
  ["M7", 106.288, 130.0], ["M7", 106.288, 150.0], ["M7", 106.288, 170.0], ["M7", 116.528, 10.0],
  ["M7", 116.528, 30.0], ["M7", 116.528, 50.0], ["M7", 116.528, 70.0], ["M7", 116.528, 90.0],
  ["M7", 116.528, 110.0], ["M7", 116.528, 130.0], ["M7", 116.528, 150.0], ["M7", 116.528, 170.0],
  ["M7", 126.768, 10.0], ["M7", 126.768, 30.0], ["M7", 126.768, 50.0], ["M7", 126.768, 70.0],
  ["M7", 126.768, 90.0], ["M7", 126.768, 110.0], ["M7", 126.768, 130.0], ["M7", 126.768, 150.0],
  ["M7", 126.768, 170.0], ["M7", 137.008, 10.0], ["M7", 137.008, 30.0], ["M7", 137.008, 50.0],
  ["M7", 137.008, 70.0], ["M7", 137.008, 90.0], ["M7", 137.008, 110.0], ["M7", 137.008, 130.0],
  ["M7", 137.008, 150.0], ["M7", 137.008, 170.0], ["M7", 147.248, 10.0], ["M7", 147.248, 30.0],
  ["M7", 147.248, 50.0], ["M7", 147.248, 70.0], ["M7", 147.248, 90.0], ["M7", 147.248, 110.0],
  ["M7", 147.248, 130.0], ["M7", 147.248, 150.0], ["M7", 147.248, 170.0], ["M7", 157.488, 10.0],
  ["M7", 157.488, 30.0], ["M7", 157.488, 50.0], ["M7", 157.488, 70.0], ["M7", 157.488, 90.0],
  ["M7", 157.488, 110.0], ["M7", 157.488, 130.0], ["M7", 157.488, 150.0], ["M7", 157.488, 170.0],
  ["M7", 167.728, 10.0], ["M7", 167.728, 30.0], ["M7", 167.728, 50.0], ["M7", 167.728, 70.0],
  ["M7", 167.728, 90.0], ["M7", 167.728, 110.0], ["M7", 167.728, 130.0], ["M7", 167.728, 150.0],
  ["M7", 167.728, 170.0], ["M7", 177.968, 10.0], ["M7", 177.968, 30.0], ["M7", 177.968, 50.0],
  ["M7", 177.968, 70.0], ["M7", 177.968, 90.0], ["M7", 177.968, 110.0], ["M7", 177.968, 130.0],
  ["M7", 177.968, 150.0], ["M7", 177.968, 170.0], ["M7", 188.208, 10.0], ["M7", 188.208, 30.0],
  ["M7", 188.208, 50.0], ["M7", 188.208, 70.0], ["M7", 188.208, 90.0], ["M7", 188.208, 110.0],
  ["M7", 188.208, 130.0], ["M7", 188.208, 150.0], ["M7", 188.208, 170.0], ["M7", 198.448, 10.0],
  ["M7", 198.448, 30.0], ["M7", 198.448, 50.0], ["M7", 198.448, 70.0], ["M7", 198.448, 90.0],
  ["M7", 198.448, 110.0], ["M7", 198.448, 130.0], ["M7", 198.448, 150.0], ["M7", 198.448, 170.0],
  ["M7", 208.688, 10.0], ["M7", 208.688, 30.0], ["M7", 208.688, 50.0], ["M7", 208.688, 70.0],
  ["M7", 208.688, 90.0], ["M7", 208.688, 110.0], ["M7", 208.688, 130.0], ["M7", 208.688, 150.0],
  ["M7", 208.688, 170.0], ["M7", 218.928, 10.0], ["M7", 218.928, 30.0], ["M7", 218.928, 50.0],
  ["M7", 218.928, 70.0], ["M7", 218.928, 90.0], ["M7", 218.928, 110.0], ["M7", 218.928, 130.0],
  ["M7", 218.928, 150.0], ["M7", 218.928, 170.0], ["M7", 229.168, 10.0], ["M7", 229.168, 30.0],
  ["M7", 229.168, 50.0], ["M7", 229.168, 70.0], ["M7", 229.168, 90.0], ["M7", 229.168, 110.0],
  ["M7", 229.168, 130.0], ["M7", 229.168, 150.0], ["M7", 229.168, 170.0], ["M7", 239.408, 10.0],
  ["M7", 239.408, 30.0], ["M7", 239.408, 50.0], ["M7", 239.408, 70.0], ["M7", 239.408, 90.0],
  ["M7", 239.408, 110.0], ["M7", 239.408, 130.0], ["M7", 239.408, 150.0], ["M7", 239.408, 170.0],
  ["M7", 249.648, 10.0], ["M7", 249.648, 30.0], ["M7", 249.648, 50.0], ["M7", 249.648, 70.0],
  ["M7", 249.648, 90.0], ["M7", 249.648, 110.0], ["M7", 249.648, 130.0], ["M7", 249.648, 150.0],
  ["M7", 249.648, 170.0], ["M7", 259.888, 10.0], ["M7", 259.888, 30.0], ["M7", 259.888, 50.0],
  ["M7", 259.888, 70.0], ["M7", 259.888, 90.0], ["M7", 259.888, 110.0], ["M7", 259.888, 130.0],
  ["M7", 259.888, 150.0], ["M7", 259.888, 170.0]
]
sources.VSS = [
  ["M7", 3.184, 20.0], ["M7", 3.184, 40.0], ["M7", 3.184, 60.0], ["M7", 3.184, 80.0],
  ["M7", 3.184, 100.0], ["M7", 3.184, 120.0], ["M7", 3.184, 140.0], ["M7", 3.184, 160.0],
  ["M7", 3.184, 180.0], ["M7", 13.424, 20.0], ["M7", 13.424, 40.0], ["M7", 13.424, 60.0],
  ["M7", 13.424, 80.0], ["M7", 13.424, 100.0], ["M7", 13.424, 120.0], ["M7", 13.424, 140.0],
  ["M7", 13.424, 160.0], ["M7", 13.424, 180.0], ["M7", 23.664, 20.0], ["M7", 23.664, 40.0],
  ["M7", 23.664, 60.0], ["M7", 23.664, 80.0], ["M7", 23.664, 100.0], ["M7", 23.664, 120.0],
  ["M7", 23.664, 140.0], ["M7", 23.664, 160.0], ["M7", 23.664, 180.0], ["M7", 33.904, 20.0],
  ["M7", 33.904, 40.0], ["M7", 33.904, 60.0], ["M7", 33.904, 80.0], ["M7", 33.904, 100.0],
  ["M7", 33.904, 120.0], ["M7", 33.904, 140.0], ["M7", 33.904, 160.0], ["M7", 33.904, 180.0],
  ["M7", 44.144, 20.0], ["M7", 44.144, 40.0], ["M7", 44.144, 60.0], ["M7", 44.144, 80.0],
  ["M7", 44.144, 100.0], ["M7", 44.144, 120.0], ["M7", 44.144, 140.0], ["M7", 44.144, 160.0],
  ["M7", 44.144, 180.0], ["M7", 54.384, 20.0], ["M7", 54.384, 40.0], ["M7", 54.384, 60.0],
  ["M7", 54.384, 80.0], ["M7", 54.384, 100.0], ["M7", 54.384, 120.0], ["M7", 54.384, 140.0],
  ["M7", 54.384, 160.0], ["M7", 54.384, 180.0], ["M7", 64.624, 20.0], ["M7", 64.624, 40.0],
  ["M7", 64.624, 60.0], ["M7", 64.624, 80.0], ["M7", 64.624, 100.0], ["M7", 64.624, 120.0],
  ["M7", 64.624, 140.0], ["M7", 64.624, 160.0], ["M7", 64.624, 180.0], ["M7", 74.864, 20.0],
  ["M7", 74.864, 40.0], ["M7", 74.864, 60.0], ["M7", 74.864, 80.0], ["M7", 74.864, 100.0],
  ["M7", 74.864, 120.0], ["M7", 74.864, 140.0], ["M7", 74.864, 160.0], ["M7", 74.864, 180.0],
  ["M7", 85.104, 20.0], ["M7", 85.104, 40.0], ["M7", 85.104, 60.0], ["M7", 85.104, 80.0],
  ["M7", 85.104, 100.0], ["M7", 85.104, 120.0], ["M7", 85.104, 140.0], ["M7", 85.104, 160.0],
  ["M7", 85.104, 180.0], ["M7", 95.344, 20.0], ["M7", 95.344, 40.0], ["M7", 95.344, 60.0],
  ["M7", 95.344, 80.0], ["M7", 95.344, 100.0], ["M7", 95.344, 120.0], ["M7", 95.344, 140.0],
  ["M7", 95.344, 160.0], ["M7", 95.344, 180.0], ["M7", 105.584, 20.0], ["M7", 105.584, 40.0],
  ["M7", 105.584, 60.0], ["M7", 105.584, 80.0], ["M7", 105.584, 100.0], ["M7", 105.584, 120.0],
  ["M7", 105.584, 140.0], ["M7", 105.584, 160.0], ["M7", 105.584, 180.0], ["M7", 115.824, 20.0],
  ["M7", 115.824, 40.0], ["M7", 115.824, 60.0], ["M7", 115.824, 80.0], ["M7", 115.824, 100.0],
  ["M7", 115.824, 120.0], ["M7", 115.824, 140.0], ["M7", 115.824, 160.0], ["M7", 115.824, 180.0],
  ["M7", 126.064, 20.0], ["M7", 126.064, 40.0], ["M7", 126.064, 60.0], ["M7", 126.064, 80.0],
  ["M7", 126.064, 100.0], ["M7", 126.064, 120.0], ["M7", 126.064, 140.0], ["M7", 126.064, 160.0],
  ["M7", 126.064, 180.0], ["M7", 136.304, 20.0], ["M7", 136.304, 40.0], ["M7", 136.304, 60.0],
  ["M7", 136.304, 80.0], ["M7", 136.304, 100.0], ["M7", 136.304, 120.0], ["M7", 136.304, 140.0],
  ["M7", 136.304, 160.0], ["M7", 136.304, 180.0], ["M7", 146.544, 20.0], ["M7", 146.544, 40.0],
  ["M7", 146.544, 60.0], ["M7", 146.544, 80.0], ["M7", 146.544, 100.0], ["M7", 146.544, 120.0],
  ["M7", 146.544, 140.0], ["M7", 146.544, 160.0], ["M7", 146.544, 180.0], ["M7", 156.784, 20.0],
  ["M7", 156.784, 40.0], ["M7", 156.784, 60.0], ["M7", 156.784, 80.0], ["M7", 156.784, 100.0],
  ["M7", 156.784, 120.0], ["M7", 156.784, 140.0], ["M7", 156.784, 160.0], ["M7", 156.784, 180.0],
  ["M7", 167.024, 20.0], ["M7", 167.024, 40.0], ["M7", 167.024, 60.0], ["M7", 167.024, 80.0],
  ["M7", 167.024, 100.0], ["M7", 167.024, 120.0], ["M7", 167.024, 140.0], ["M7", 167.024, 160.0],
  ["M7", 167.024, 180.0], ["M7", 177.264, 20.0], ["M7", 177.264, 40.0], ["M7", 177.264, 60.0],
  ["M7", 177.264, 80.0], ["M7", 177.264, 100.0], ["M7", 177.264, 120.0], ["M7", 177.264, 140.0],
  ["M7", 177.264, 160.0], ["M7", 177.264, 180.0], ["M7", 187.504, 20.0], ["M7", 187.504, 40.0],
  ["M7", 187.504, 60.0], ["M7", 187.504, 80.0], ["M7", 187.504, 100.0], ["M7", 187.504, 120.0],
  ["M7", 187.504, 140.0], ["M7", 187.504, 160.0], ["M7", 187.504, 180.0], ["M7", 197.744, 20.0],
  ["M7", 197.744, 40.0], ["M7", 197.744, 60.0], ["M7", 197.744, 80.0], ["M7", 197.744, 100.0],
  ["M7", 197.744, 120.0], ["M7", 197.744, 140.0], ["M7", 197.744, 160.0], ["M7", 197.744, 180.0],
  ["M7", 207.984, 20.0], ["M7", 207.984, 40.0], ["M7", 207.984, 60.0], ["M7", 207.984, 80.0],
  ["M7", 207.984, 100.0], ["M7", 207.984, 120.0], ["M7", 207.984, 140.0], ["M7", 207.984, 160.0],
  ["M7", 207.984, 180.0], ["M7", 218.224, 20.0], ["M7", 218.224, 40.0], ["M7", 218.224, 60.0],
  ["M7", 218.224, 80.0], ["M7", 218.224, 100.0], ["M7", 218.224, 120.0], ["M7", 218.224, 140.0],
  ["M7", 218.224, 160.0], ["M7", 218.224, 180.0], ["M7", 228.464, 20.0], ["M7", 228.464, 40.0],
  ["M7", 228.464, 60.0], ["M7", 228.464, 80.0], ["M7", 228.464, 100.0], ["M7", 228.464, 120.0],
  ["M7", 228.464, 140.0], ["M7", 228.464, 160.0], ["M7", 228.464, 180.0], ["M7", 238.704, 20.0],
  ["M7", 238.704, 40.0], ["M7", 238.704, 60.0], ["M7", 238.704, 80.0], ["M7", 238.704, 100.0],
  ["M7", 238.704, 120.0], ["M7", 238.704, 140.0], ["M7", 238.704, 160.0], ["M7", 238.704, 180.0],
  ["M7", 248.944, 20.0], ["M7", 248.944, 40.0], ["M7", 248.944, 60.0], ["M7", 248.944, 80.0],
  ["M7", 248.944, 100.0], ["M7", 248.944, 120.0], ["M7", 248.944, 140.0], ["M7", 248.944, 160.0],
  ["M7", 248.944, 180.0], ["M7", 259.184, 20.0], ["M7", 259.184, 40.0], ["M7", 259.184, 60.0],
  ["M7", 259.184, 80.0], ["M7", 259.184, 100.0], ["M7", 259.184, 120.0], ["M7", 259.184, 140.0],
  ["M7", 259.184, 160.0], ["M7", 259.184, 180.0]
]

