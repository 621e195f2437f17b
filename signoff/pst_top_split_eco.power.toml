# ==========================================================================
# pst_top_split_eco.power.toml : bump feed points of pst_top_split_eco
# ==========================================================================

# Written by scripts/power_sources.py from the die of pst_top_split_eco (568.296 x 143.640 um):
# 33 VDD pads at (25 + 50i, 25 + 50j) um and 22 VSS pads at (50i, 50j) um, 16 um
# square, each fed at the M9 straps under it. Edit the generator, not this file.
[power]
sources.VDD = [
  ["M9", 18.750, 19.000], ["M9", 18.750, 25.000], ["M9", 18.750, 31.000],
  ["M9", 25.000, 19.000], ["M9", 25.000, 25.000], ["M9", 25.000, 31.000],
  ["M9", 31.250, 19.000], ["M9", 31.250, 25.000], ["M9", 31.250, 31.000],
  ["M9", 18.750, 69.000], ["M9", 18.750, 75.000], ["M9", 18.750, 81.000],
  ["M9", 25.000, 69.000], ["M9", 25.000, 75.000], ["M9", 25.000, 81.000],
  ["M9", 31.250, 69.000], ["M9", 31.250, 75.000], ["M9", 31.250, 81.000],
  ["M9", 18.750, 119.000], ["M9", 18.750, 125.000], ["M9", 18.750, 131.000],
  ["M9", 25.000, 119.000], ["M9", 25.000, 125.000], ["M9", 25.000, 131.000],
  ["M9", 31.250, 119.000], ["M9", 31.250, 125.000], ["M9", 31.250, 131.000],
  ["M9", 68.750, 19.000], ["M9", 68.750, 25.000], ["M9", 68.750, 31.000],
  ["M9", 75.000, 19.000], ["M9", 75.000, 25.000], ["M9", 75.000, 31.000],
  ["M9", 81.250, 19.000], ["M9", 81.250, 25.000], ["M9", 81.250, 31.000],
  ["M9", 68.750, 69.000], ["M9", 68.750, 75.000], ["M9", 68.750, 81.000],
  ["M9", 75.000, 69.000], ["M9", 75.000, 75.000], ["M9", 75.000, 81.000],
  ["M9", 81.250, 69.000], ["M9", 81.250, 75.000], ["M9", 81.250, 81.000],
  ["M9", 68.750, 119.000], ["M9", 68.750, 125.000], ["M9", 68.750, 131.000],
  ["M9", 75.000, 119.000], ["M9", 75.000, 125.000], ["M9", 75.000, 131.000],
  ["M9", 81.250, 119.000], ["M9", 81.250, 125.000], ["M9", 81.250, 131.000],
  ["M9", 118.750, 19.000], ["M9", 118.750, 25.000], ["M9", 118.750, 31.000],
  ["M9", 125.000, 19.000], ["M9", 125.000, 25.000], ["M9", 125.000, 31.000],
  ["M9", 131.250, 19.000], ["M9", 131.250, 25.000], ["M9", 131.250, 31.000],
  ["M9", 118.750, 69.000], ["M9", 118.750, 75.000], ["M9", 118.750, 81.000],
  ["M9", 125.000, 69.000], ["M9", 125.000, 75.000], ["M9", 125.000, 81.000],
  ["M9", 131.250, 69.000], ["M9", 131.250, 75.000], ["M9", 131.250, 81.000],
  ["M9", 118.750, 119.000], ["M9", 118.750, 125.000], ["M9", 118.750, 131.000],
  ["M9", 125.000, 119.000], ["M9", 125.000, 125.000], ["M9", 125.000, 131.000],
  ["M9", 131.250, 119.000], ["M9", 131.250, 125.000], ["M9", 131.250, 131.000],
  ["M9", 168.750, 19.000], ["M9", 168.750, 25.000], ["M9", 168.750, 31.000],
  ["M9", 175.000, 19.000], ["M9", 175.000, 25.000], ["M9", 175.000, 31.000],
  ["M9", 181.250, 19.000], ["M9", 181.250, 25.000], ["M9", 181.250, 31.000],
  ["M9", 168.750, 69.000], ["M9", 168.750, 75.000], ["M9", 168.750, 81.000],
  ["M9", 175.000, 69.000], ["M9", 175.000, 75.000], ["M9", 175.000, 81.000],
  ["M9", 181.250, 69.000], ["M9", 181.250, 75.000], ["M9", 181.250, 81.000],
  ["M9", 168.750, 119.000], ["M9", 168.750, 125.000], ["M9", 168.750, 131.000],
  ["M9", 175.000, 119.000], ["M9", 175.000, 125.000], ["M9", 175.000, 131.000],
  ["M9", 181.250, 119.000], ["M9", 181.250, 125.000], ["M9", 181.250, 131.000],
  ["M9", 218.750, 19.000], ["M9", 218.750, 25.000], ["M9", 218.750, 31.000],
  ["M9", 225.000, 19.000], ["M9", 225.000, 25.000], ["M9", 225.000, 31.000],
  ["M9", 231.250, 19.000], ["M9", 231.250, 25.000], ["M9", 231.250, 31.000],
  ["M9", 218.750, 69.000], ["M9", 218.750, 75.000], ["M9", 218.750, 81.000],
  ["M9", 225.000, 69.000], ["M9", 225.000, 75.000], ["M9", 225.000, 81.000],
  ["M9", 231.250, 69.000], ["M9", 231.250, 75.000], ["M9", 231.250, 81.000],
  ["M9", 218.750, 119.000], ["M9", 218.750, 125.000], ["M9", 218.750, 131.000],
  ["M9", 225.000, 119.000], ["M9", 225.000, 125.000], ["M9", 225.000, 131.000],
  ["M9", 231.250, 119.000], ["M9", 231.250, 125.000], ["M9", 231.250, 131.000],
  ["M9", 268.750, 19.000], ["M9", 268.750, 25.000], ["M9", 268.750, 31.000],
  ["M9", 275.000, 19.000], ["M9", 275.000, 25.000], ["M9", 275.000, 31.000],
  ["M9", 281.250, 19.000], ["M9", 281.250, 25.000], ["M9", 281.250, 31.000],
  ["M9", 268.750, 69.000], ["M9", 268.750, 75.000], ["M9", 268.750, 81.000],
  ["M9", 275.000, 69.000], ["M9", 275.000, 75.000], ["M9", 275.000, 81.000],
  ["M9", 281.250, 69.000], ["M9", 281.250, 75.000], ["M9", 281.250, 81.000],
  ["M9", 268.750, 119.000], ["M9", 268.750, 125.000], ["M9", 268.750, 131.000],
  ["M9", 275.000, 119.000], ["M9", 275.000, 125.000], ["M9", 275.000, 131.000],
  ["M9", 281.250, 119.000], ["M9", 281.250, 125.000], ["M9", 281.250, 131.000],
  ["M9", 318.750, 19.000], ["M9", 318.750, 25.000], ["M9", 318.750, 31.000],
  ["M9", 325.000, 19.000], ["M9", 325.000, 25.000], ["M9", 325.000, 31.000],
  ["M9", 331.250, 19.000], ["M9", 331.250, 25.000], ["M9", 331.250, 31.000],
  ["M9", 318.750, 69.000], ["M9", 318.750, 75.000], ["M9", 318.750, 81.000],
  ["M9", 325.000, 69.000], ["M9", 325.000, 75.000], ["M9", 325.000, 81.000],
  ["M9", 331.250, 69.000], ["M9", 331.250, 75.000], ["M9", 331.250, 81.000],
  ["M9", 318.750, 119.000], ["M9", 318.750, 125.000], ["M9", 318.750, 131.000],
  ["M9", 325.000, 119.000], ["M9", 325.000, 125.000], ["M9", 325.000, 131.000],
  ["M9", 331.250, 119.000], ["M9", 331.250, 125.000], ["M9", 331.250, 131.000],
  ["M9", 368.750, 19.000], ["M9", 368.750, 25.000], ["M9", 368.750, 31.000],
  ["M9", 375.000, 19.000], ["M9", 375.000, 25.000], ["M9", 375.000, 31.000],
  ["M9", 381.250, 19.000], ["M9", 381.250, 25.000], ["M9", 381.250, 31.000],
  ["M9", 368.750, 69.000], ["M9", 368.750, 75.000], ["M9", 368.750, 81.000],
  ["M9", 375.000, 69.000], ["M9", 375.000, 75.000], ["M9", 375.000, 81.000],
  ["M9", 381.250, 69.000], ["M9", 381.250, 75.000], ["M9", 381.250, 81.000],
  ["M9", 368.750, 119.000], ["M9", 368.750, 125.000], ["M9", 368.750, 131.000],
  ["M9", 375.000, 119.000], ["M9", 375.000, 125.000], ["M9", 375.000, 131.000],
  ["M9", 381.250, 119.000], ["M9", 381.250, 125.000], ["M9", 381.250, 131.000],
  ["M9", 418.750, 19.000], ["M9", 418.750, 25.000], ["M9", 418.750, 31.000],
  ["M9", 425.000, 19.000], ["M9", 425.000, 25.000], ["M9", 425.000, 31.000],
  ["M9", 431.250, 19.000], ["M9", 431.250, 25.000], ["M9", 431.250, 31.000],
  ["M9", 418.750, 69.000], ["M9", 418.750, 75.000], ["M9", 418.750, 81.000],
  ["M9", 425.000, 69.000], ["M9", 425.000, 75.000], ["M9", 425.000, 81.000],
  ["M9", 431.250, 69.000], ["M9", 431.250, 75.000], ["M9", 431.250, 81.000],
  ["M9", 418.750, 119.000], ["M9", 418.750, 125.000], ["M9", 418.750, 131.000],
  ["M9", 425.000, 119.000], ["M9", 425.000, 125.000], ["M9", 425.000, 131.000],
  ["M9", 431.250, 119.000], ["M9", 431.250, 125.000], ["M9", 431.250, 131.000],
  ["M9", 468.750, 19.000], ["M9", 468.750, 25.000], ["M9", 468.750, 31.000],
  ["M9", 475.000, 19.000], ["M9", 475.000, 25.000], ["M9", 475.000, 31.000],
  ["M9", 481.250, 19.000], ["M9", 481.250, 25.000], ["M9", 481.250, 31.000],
  ["M9", 468.750, 69.000], ["M9", 468.750, 75.000], ["M9", 468.750, 81.000],
  ["M9", 475.000, 69.000], ["M9", 475.000, 75.000], ["M9", 475.000, 81.000],
  ["M9", 481.250, 69.000], ["M9", 481.250, 75.000], ["M9", 481.250, 81.000],
  ["M9", 468.750, 119.000], ["M9", 468.750, 125.000], ["M9", 468.750, 131.000],
  ["M9", 475.000, 119.000], ["M9", 475.000, 125.000], ["M9", 475.000, 131.000],
  ["M9", 481.250, 119.000], ["M9", 481.250, 125.000], ["M9", 481.250, 131.000],
  ["M9", 518.750, 19.000], ["M9", 518.750, 25.000], ["M9", 518.750, 31.000],
  ["M9", 525.000, 19.000], ["M9", 525.000, 25.000], ["M9", 525.000, 31.000],
  ["M9", 531.250, 19.000], ["M9", 531.250, 25.000], ["M9", 531.250, 31.000],
  ["M9", 518.750, 69.000], ["M9", 518.750, 75.000], ["M9", 518.750, 81.000],
  ["M9", 525.000, 69.000], ["M9", 525.000, 75.000], ["M9", 525.000, 81.000],
  ["M9", 531.250, 69.000], ["M9", 531.250, 75.000], ["M9", 531.250, 81.000],
  ["M9", 518.750, 119.000], ["M9", 518.750, 125.000], ["M9", 518.750, 131.000],
  ["M9", 525.000, 119.000], ["M9", 525.000, 125.000], ["M9", 525.000, 131.000],
  ["M9", 531.250, 119.000], ["M9", 531.250, 125.000], ["M9", 531.250, 131.000],
]
sources.VSS = [
  ["M9", 46.875, 44.000], ["M9", 46.875, 50.000], ["M9", 46.875, 56.000],
  ["M9", 53.125, 44.000], ["M9", 53.125, 50.000], ["M9", 53.125, 56.000],
  ["M9", 46.875, 94.000], ["M9", 46.875, 100.000], ["M9", 46.875, 106.000],
  ["M9", 53.125, 94.000], ["M9", 53.125, 100.000], ["M9", 53.125, 106.000],
  ["M9", 96.875, 44.000], ["M9", 96.875, 50.000], ["M9", 96.875, 56.000],
  ["M9", 103.125, 44.000], ["M9", 103.125, 50.000], ["M9", 103.125, 56.000],
  ["M9", 96.875, 94.000], ["M9", 96.875, 100.000], ["M9", 96.875, 106.000],
  ["M9", 103.125, 94.000], ["M9", 103.125, 100.000], ["M9", 103.125, 106.000],
  ["M9", 146.875, 44.000], ["M9", 146.875, 50.000], ["M9", 146.875, 56.000],
  ["M9", 153.125, 44.000], ["M9", 153.125, 50.000], ["M9", 153.125, 56.000],
  ["M9", 146.875, 94.000], ["M9", 146.875, 100.000], ["M9", 146.875, 106.000],
  ["M9", 153.125, 94.000], ["M9", 153.125, 100.000], ["M9", 153.125, 106.000],
  ["M9", 196.875, 44.000], ["M9", 196.875, 50.000], ["M9", 196.875, 56.000],
  ["M9", 203.125, 44.000], ["M9", 203.125, 50.000], ["M9", 203.125, 56.000],
  ["M9", 196.875, 94.000], ["M9", 196.875, 100.000], ["M9", 196.875, 106.000],
  ["M9", 203.125, 94.000], ["M9", 203.125, 100.000], ["M9", 203.125, 106.000],
  ["M9", 246.875, 44.000], ["M9", 246.875, 50.000], ["M9", 246.875, 56.000],
  ["M9", 253.125, 44.000], ["M9", 253.125, 50.000], ["M9", 253.125, 56.000],
  ["M9", 246.875, 94.000], ["M9", 246.875, 100.000], ["M9", 246.875, 106.000],
  ["M9", 253.125, 94.000], ["M9", 253.125, 100.000], ["M9", 253.125, 106.000],
  ["M9", 296.875, 44.000], ["M9", 296.875, 50.000], ["M9", 296.875, 56.000],
  ["M9", 303.125, 44.000], ["M9", 303.125, 50.000], ["M9", 303.125, 56.000],
  ["M9", 296.875, 94.000], ["M9", 296.875, 100.000], ["M9", 296.875, 106.000],
  ["M9", 303.125, 94.000], ["M9", 303.125, 100.000], ["M9", 303.125, 106.000],
  ["M9", 346.875, 44.000], ["M9", 346.875, 50.000], ["M9", 346.875, 56.000],
  ["M9", 353.125, 44.000], ["M9", 353.125, 50.000], ["M9", 353.125, 56.000],
  ["M9", 346.875, 94.000], ["M9", 346.875, 100.000], ["M9", 346.875, 106.000],
  ["M9", 353.125, 94.000], ["M9", 353.125, 100.000], ["M9", 353.125, 106.000],
  ["M9", 396.875, 44.000], ["M9", 396.875, 50.000], ["M9", 396.875, 56.000],
  ["M9", 403.125, 44.000], ["M9", 403.125, 50.000], ["M9", 403.125, 56.000],
  ["M9", 396.875, 94.000], ["M9", 396.875, 100.000], ["M9", 396.875, 106.000],
  ["M9", 403.125, 94.000], ["M9", 403.125, 100.000], ["M9", 403.125, 106.000],
  ["M9", 446.875, 44.000], ["M9", 446.875, 50.000], ["M9", 446.875, 56.000],
  ["M9", 453.125, 44.000], ["M9", 453.125, 50.000], ["M9", 453.125, 56.000],
  ["M9", 446.875, 94.000], ["M9", 446.875, 100.000], ["M9", 446.875, 106.000],
  ["M9", 453.125, 94.000], ["M9", 453.125, 100.000], ["M9", 453.125, 106.000],
  ["M9", 496.875, 44.000], ["M9", 496.875, 50.000], ["M9", 496.875, 56.000],
  ["M9", 503.125, 44.000], ["M9", 503.125, 50.000], ["M9", 503.125, 56.000],
  ["M9", 496.875, 94.000], ["M9", 496.875, 100.000], ["M9", 496.875, 106.000],
  ["M9", 503.125, 94.000], ["M9", 503.125, 100.000], ["M9", 503.125, 106.000],
  ["M9", 546.875, 44.000], ["M9", 546.875, 50.000], ["M9", 546.875, 56.000],
  ["M9", 553.125, 44.000], ["M9", 553.125, 50.000], ["M9", 553.125, 56.000],
  ["M9", 546.875, 94.000], ["M9", 546.875, 100.000], ["M9", 546.875, 106.000],
  ["M9", 553.125, 94.000], ["M9", 553.125, 100.000], ["M9", 553.125, 106.000],
]
