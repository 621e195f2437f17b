# ==========================================================================
# pst_top_split_1500.power.toml : bump feed points of pst_top_split_1500
# ==========================================================================

# Written by scripts/power_sources.py from the die of pst_top_split_1500 (568.296 x 143.640 um):
# 33 VDD pads at (25 + 50i, 25 + 50j) um and 22 VSS pads at (50i, 50j) um, 16 um
# square, each fed at the M9 straps under it. Edit the generator, not this file.
[power]
sources.VDD = [
  ["M9", 19.444, 19.000], ["M9", 19.444, 25.000], ["M9", 19.444, 31.000],
  ["M9", 25.000, 19.000], ["M9", 25.000, 25.000], ["M9", 25.000, 31.000],
  ["M9", 30.556, 19.000], ["M9", 30.556, 25.000], ["M9", 30.556, 31.000],
  ["M9", 19.444, 69.000], ["M9", 19.444, 75.000], ["M9", 19.444, 81.000],
  ["M9", 25.000, 69.000], ["M9", 25.000, 75.000], ["M9", 25.000, 81.000],
  ["M9", 30.556, 69.000], ["M9", 30.556, 75.000], ["M9", 30.556, 81.000],
  ["M9", 19.444, 119.000], ["M9", 19.444, 125.000], ["M9", 19.444, 131.000],
  ["M9", 25.000, 119.000], ["M9", 25.000, 125.000], ["M9", 25.000, 131.000],
  ["M9", 30.556, 119.000], ["M9", 30.556, 125.000], ["M9", 30.556, 131.000],
  ["M9", 69.444, 19.000], ["M9", 69.444, 25.000], ["M9", 69.444, 31.000],
  ["M9", 75.000, 19.000], ["M9", 75.000, 25.000], ["M9", 75.000, 31.000],
  ["M9", 80.556, 19.000], ["M9", 80.556, 25.000], ["M9", 80.556, 31.000],
  ["M9", 69.444, 69.000], ["M9", 69.444, 75.000], ["M9", 69.444, 81.000],
  ["M9", 75.000, 69.000], ["M9", 75.000, 75.000], ["M9", 75.000, 81.000],
  ["M9", 80.556, 69.000], ["M9", 80.556, 75.000], ["M9", 80.556, 81.000],
  ["M9", 69.444, 119.000], ["M9", 69.444, 125.000], ["M9", 69.444, 131.000],
  ["M9", 75.000, 119.000], ["M9", 75.000, 125.000], ["M9", 75.000, 131.000],
  ["M9", 80.556, 119.000], ["M9", 80.556, 125.000], ["M9", 80.556, 131.000],
  ["M9", 119.444, 19.000], ["M9", 119.444, 25.000], ["M9", 119.444, 31.000],
  ["M9", 125.000, 19.000], ["M9", 125.000, 25.000], ["M9", 125.000, 31.000],
  ["M9", 130.556, 19.000], ["M9", 130.556, 25.000], ["M9", 130.556, 31.000],
  ["M9", 119.444, 69.000], ["M9", 119.444, 75.000], ["M9", 119.444, 81.000],
  ["M9", 125.000, 69.000], ["M9", 125.000, 75.000], ["M9", 125.000, 81.000],
  ["M9", 130.556, 69.000], ["M9", 130.556, 75.000], ["M9", 130.556, 81.000],
  ["M9", 119.444, 119.000], ["M9", 119.444, 125.000], ["M9", 119.444, 131.000],
  ["M9", 125.000, 119.000], ["M9", 125.000, 125.000], ["M9", 125.000, 131.000],
  ["M9", 130.556, 119.000], ["M9", 130.556, 125.000], ["M9", 130.556, 131.000],
  ["M9", 169.444, 19.000], ["M9", 169.444, 25.000], ["M9", 169.444, 31.000],
  ["M9", 175.000, 19.000], ["M9", 175.000, 25.000], ["M9", 175.000, 31.000],
  ["M9", 180.556, 19.000], ["M9", 180.556, 25.000], ["M9", 180.556, 31.000],
  ["M9", 169.444, 69.000], ["M9", 169.444, 75.000], ["M9", 169.444, 81.000],
  ["M9", 175.000, 69.000], ["M9", 175.000, 75.000], ["M9", 175.000, 81.000],
  ["M9", 180.556, 69.000], ["M9", 180.556, 75.000], ["M9", 180.556, 81.000],
  ["M9", 169.444, 119.000], ["M9", 169.444, 125.000], ["M9", 169.444, 131.000],
  ["M9", 175.000, 119.000], ["M9", 175.000, 125.000], ["M9", 175.000, 131.000],
  ["M9", 180.556, 119.000], ["M9", 180.556, 125.000], ["M9", 180.556, 131.000],
  ["M9", 219.444, 19.000], ["M9", 219.444, 25.000], ["M9", 219.444, 31.000],
  ["M9", 225.000, 19.000], ["M9", 225.000, 25.000], ["M9", 225.000, 31.000],
  ["M9", 230.556, 19.000], ["M9", 230.556, 25.000], ["M9", 230.556, 31.000],
  ["M9", 219.444, 69.000], ["M9", 219.444, 75.000], ["M9", 219.444, 81.000],
  ["M9", 225.000, 69.000], ["M9", 225.000, 75.000], ["M9", 225.000, 81.000],
  ["M9", 230.556, 69.000], ["M9", 230.556, 75.000], ["M9", 230.556, 81.000],
  ["M9", 219.444, 119.000], ["M9", 219.444, 125.000], ["M9", 219.444, 131.000],
  ["M9", 225.000, 119.000], ["M9", 225.000, 125.000], ["M9", 225.000, 131.000],
  ["M9", 230.556, 119.000], ["M9", 230.556, 125.000], ["M9", 230.556, 131.000],
  ["M9", 269.444, 19.000], ["M9", 269.444, 25.000], ["M9", 269.444, 31.000],
  ["M9", 275.000, 19.000], ["M9", 275.000, 25.000], ["M9", 275.000, 31.000],
  ["M9", 280.556, 19.000], ["M9", 280.556, 25.000], ["M9", 280.556, 31.000],
  ["M9", 269.444, 69.000], ["M9", 269.444, 75.000], ["M9", 269.444, 81.000],
  ["M9", 275.000, 69.000], ["M9", 275.000, 75.000], ["M9", 275.000, 81.000],
  ["M9", 280.556, 69.000], ["M9", 280.556, 75.000], ["M9", 280.556, 81.000],
  ["M9", 269.444, 119.000], ["M9", 269.444, 125.000], ["M9", 269.444, 131.000],
  ["M9", 275.000, 119.000], ["M9", 275.000, 125.000], ["M9", 275.000, 131.000],
  ["M9", 280.556, 119.000], ["M9", 280.556, 125.000], ["M9", 280.556, 131.000],
  ["M9", 319.444, 19.000], ["M9", 319.444, 25.000], ["M9", 319.444, 31.000],
  ["M9", 325.000, 19.000], ["M9", 325.000, 25.000], ["M9", 325.000, 31.000],
  ["M9", 330.556, 19.000], ["M9", 330.556, 25.000], ["M9", 330.556, 31.000],
  ["M9", 319.444, 69.000], ["M9", 319.444, 75.000], ["M9", 319.444, 81.000],
  ["M9", 325.000, 69.000], ["M9", 325.000, 75.000], ["M9", 325.000, 81.000],
  ["M9", 330.556, 69.000], ["M9", 330.556, 75.000], ["M9", 330.556, 81.000],
  ["M9", 319.444, 119.000], ["M9", 319.444, 125.000], ["M9", 319.444, 131.000],
  ["M9", 325.000, 119.000], ["M9", 325.000, 125.000], ["M9", 325.000, 131.000],
  ["M9", 330.556, 119.000], ["M9", 330.556, 125.000], ["M9", 330.556, 131.000],
  ["M9", 369.444, 19.000], ["M9", 369.444, 25.000], ["M9", 369.444, 31.000],
  ["M9", 375.000, 19.000], ["M9", 375.000, 25.000], ["M9", 375.000, 31.000],
  ["M9", 380.556, 19.000], ["M9", 380.556, 25.000], ["M9", 380.556, 31.000],
  ["M9", 369.444, 69.000], ["M9", 369.444, 75.000], ["M9", 369.444, 81.000],
  ["M9", 375.000, 69.000], ["M9", 375.000, 75.000], ["M9", 375.000, 81.000],
  ["M9", 380.556, 69.000], ["M9", 380.556, 75.000], ["M9", 380.556, 81.000],
  ["M9", 369.444, 119.000], ["M9", 369.444, 125.000], ["M9", 369.444, 131.000],
  ["M9", 375.000, 119.000], ["M9", 375.000, 125.000], ["M9", 375.000, 131.000],
  ["M9", 380.556, 119.000], ["M9", 380.556, 125.000], ["M9", 380.556, 131.000],
  ["M9", 419.444, 19.000], ["M9", 419.444, 25.000], ["M9", 419.444, 31.000],
  ["M9", 425.000, 19.000], ["M9", 425.000, 25.000], ["M9", 425.000, 31.000],
  ["M9", 430.556, 19.000], ["M9", 430.556, 25.000], ["M9", 430.556, 31.000],
  ["M9", 419.444, 69.000], ["M9", 419.444, 75.000], ["M9", 419.444, 81.000],
  ["M9", 425.000, 69.000], ["M9", 425.000, 75.000], ["M9", 425.000, 81.000],
  ["M9", 430.556, 69.000], ["M9", 430.556, 75.000], ["M9", 430.556, 81.000],
  ["M9", 419.444, 119.000], ["M9", 419.444, 125.000], ["M9", 419.444, 131.000],
  ["M9", 425.000, 119.000], ["M9", 425.000, 125.000], ["M9", 425.000, 131.000],
  ["M9", 430.556, 119.000], ["M9", 430.556, 125.000], ["M9", 430.556, 131.000],
  ["M9", 469.444, 19.000], ["M9", 469.444, 25.000], ["M9", 469.444, 31.000],
  ["M9", 475.000, 19.000], ["M9", 475.000, 25.000], ["M9", 475.000, 31.000],
  ["M9", 480.556, 19.000], ["M9", 480.556, 25.000], ["M9", 480.556, 31.000],
  ["M9", 469.444, 69.000], ["M9", 469.444, 75.000], ["M9", 469.444, 81.000],
  ["M9", 475.000, 69.000], ["M9", 475.000, 75.000], ["M9", 475.000, 81.000],
  ["M9", 480.556, 69.000], ["M9", 480.556, 75.000], ["M9", 480.556, 81.000],
  ["M9", 469.444, 119.000], ["M9", 469.444, 125.000], ["M9", 469.444, 131.000],
  ["M9", 475.000, 119.000], ["M9", 475.000, 125.000], ["M9", 475.000, 131.000],
  ["M9", 480.556, 119.000], ["M9", 480.556, 125.000], ["M9", 480.556, 131.000],
  ["M9", 519.444, 19.000], ["M9", 519.444, 25.000], ["M9", 519.444, 31.000],
  ["M9", 525.000, 19.000], ["M9", 525.000, 25.000], ["M9", 525.000, 31.000],
  ["M9", 530.556, 19.000], ["M9", 530.556, 25.000], ["M9", 530.556, 31.000],
  ["M9", 519.444, 69.000], ["M9", 519.444, 75.000], ["M9", 519.444, 81.000],
  ["M9", 525.000, 69.000], ["M9", 525.000, 75.000], ["M9", 525.000, 81.000],
  ["M9", 530.556, 69.000], ["M9", 530.556, 75.000], ["M9", 530.556, 81.000],
  ["M9", 519.444, 119.000], ["M9", 519.444, 125.000], ["M9", 519.444, 131.000],
  ["M9", 525.000, 119.000], ["M9", 525.000, 125.000], ["M9", 525.000, 131.000],
  ["M9", 530.556, 119.000], ["M9", 530.556, 125.000], ["M9", 530.556, 131.000],
]
sources.VSS = [
  ["M9", 44.444, 44.000], ["M9", 44.444, 50.000], ["M9", 44.444, 56.000],
  ["M9", 50.000, 44.000], ["M9", 50.000, 50.000], ["M9", 50.000, 56.000],
  ["M9", 55.556, 44.000], ["M9", 55.556, 50.000], ["M9", 55.556, 56.000],
  ["M9", 44.444, 94.000], ["M9", 44.444, 100.000], ["M9", 44.444, 106.000],
  ["M9", 50.000, 94.000], ["M9", 50.000, 100.000], ["M9", 50.000, 106.000],
  ["M9", 55.556, 94.000], ["M9", 55.556, 100.000], ["M9", 55.556, 106.000],
  ["M9", 94.444, 44.000], ["M9", 94.444, 50.000], ["M9", 94.444, 56.000],
  ["M9", 100.000, 44.000], ["M9", 100.000, 50.000], ["M9", 100.000, 56.000],
  ["M9", 105.556, 44.000], ["M9", 105.556, 50.000], ["M9", 105.556, 56.000],
  ["M9", 94.444, 94.000], ["M9", 94.444, 100.000], ["M9", 94.444, 106.000],
  ["M9", 100.000, 94.000], ["M9", 100.000, 100.000], ["M9", 100.000, 106.000],
  ["M9", 105.556, 94.000], ["M9", 105.556, 100.000], ["M9", 105.556, 106.000],
  ["M9", 144.444, 44.000], ["M9", 144.444, 50.000], ["M9", 144.444, 56.000],
  ["M9", 150.000, 44.000], ["M9", 150.000, 50.000], ["M9", 150.000, 56.000],
  ["M9", 155.556, 44.000], ["M9", 155.556, 50.000], ["M9", 155.556, 56.000],
  ["M9", 144.444, 94.000], ["M9", 144.444, 100.000], ["M9", 144.444, 106.000],
  ["M9", 150.000, 94.000], ["M9", 150.000, 100.000], ["M9", 150.000, 106.000],
  ["M9", 155.556, 94.000], ["M9", 155.556, 100.000], ["M9", 155.556, 106.000],
  ["M9", 194.444, 44.000], ["M9", 194.444, 50.000], ["M9", 194.444, 56.000],
  ["M9", 200.000, 44.000], ["M9", 200.000, 50.000], ["M9", 200.000, 56.000],
  ["M9", 205.556, 44.000], ["M9", 205.556, 50.000], ["M9", 205.556, 56.000],
  ["M9", 194.444, 94.000], ["M9", 194.444, 100.000], ["M9", 194.444, 106.000],
  ["M9", 200.000, 94.000], ["M9", 200.000, 100.000], ["M9", 200.000, 106.000],
  ["M9", 205.556, 94.000], ["M9", 205.556, 100.000], ["M9", 205.556, 106.000],
  ["M9", 244.444, 44.000], ["M9", 244.444, 50.000], ["M9", 244.444, 56.000],
  ["M9", 250.000, 44.000], ["M9", 250.000, 50.000], ["M9", 250.000, 56.000],
  ["M9", 255.556, 44.000], ["M9", 255.556, 50.000], ["M9", 255.556, 56.000],
  ["M9", 244.444, 94.000], ["M9", 244.444, 100.000], ["M9", 244.444, 106.000],
  ["M9", 250.000, 94.000], ["M9", 250.000, 100.000], ["M9", 250.000, 106.000],
  ["M9", 255.556, 94.000], ["M9", 255.556, 100.000], ["M9", 255.556, 106.000],
  ["M9", 294.444, 44.000], ["M9", 294.444, 50.000], ["M9", 294.444, 56.000],
  ["M9", 300.000, 44.000], ["M9", 300.000, 50.000], ["M9", 300.000, 56.000],
  ["M9", 305.556, 44.000], ["M9", 305.556, 50.000], ["M9", 305.556, 56.000],
  ["M9", 294.444, 94.000], ["M9", 294.444, 100.000], ["M9", 294.444, 106.000],
  ["M9", 300.000, 94.000], ["M9", 300.000, 100.000], ["M9", 300.000, 106.000],
  ["M9", 305.556, 94.000], ["M9", 305.556, 100.000], ["M9", 305.556, 106.000],
  ["M9", 344.444, 44.000], ["M9", 344.444, 50.000], ["M9", 344.444, 56.000],
  ["M9", 350.000, 44.000], ["M9", 350.000, 50.000], ["M9", 350.000, 56.000],
  ["M9", 355.556, 44.000], ["M9", 355.556, 50.000], ["M9", 355.556, 56.000],
  ["M9", 344.444, 94.000], ["M9", 344.444, 100.000], ["M9", 344.444, 106.000],
  ["M9", 350.000, 94.000], ["M9", 350.000, 100.000], ["M9", 350.000, 106.000],
  ["M9", 355.556, 94.000], ["M9", 355.556, 100.000], ["M9", 355.556, 106.000],
  ["M9", 394.444, 44.000], ["M9", 394.444, 50.000], ["M9", 394.444, 56.000],
  ["M9", 400.000, 44.000], ["M9", 400.000, 50.000], ["M9", 400.000, 56.000],
  ["M9", 405.556, 44.000], ["M9", 405.556, 50.000], ["M9", 405.556, 56.000],
  ["M9", 394.444, 94.000], ["M9", 394.444, 100.000], ["M9", 394.444, 106.000],
  ["M9", 400.000, 94.000], ["M9", 400.000, 100.000], ["M9", 400.000, 106.000],
  ["M9", 405.556, 94.000], ["M9", 405.556, 100.000], ["M9", 405.556, 106.000],
  ["M9", 444.444, 44.000], ["M9", 444.444, 50.000], ["M9", 444.444, 56.000],
  ["M9", 450.000, 44.000], ["M9", 450.000, 50.000], ["M9", 450.000, 56.000],
  ["M9", 455.556, 44.000], ["M9", 455.556, 50.000], ["M9", 455.556, 56.000],
  ["M9", 444.444, 94.000], ["M9", 444.444, 100.000], ["M9", 444.444, 106.000],
  ["M9", 450.000, 94.000], ["M9", 450.000, 100.000], ["M9", 450.000, 106.000],
  ["M9", 455.556, 94.000], ["M9", 455.556, 100.000], ["M9", 455.556, 106.000],
  ["M9", 494.444, 44.000], ["M9", 494.444, 50.000], ["M9", 494.444, 56.000],
  ["M9", 500.000, 44.000], ["M9", 500.000, 50.000], ["M9", 500.000, 56.000],
  ["M9", 505.556, 44.000], ["M9", 505.556, 50.000], ["M9", 505.556, 56.000],
  ["M9", 494.444, 94.000], ["M9", 494.444, 100.000], ["M9", 494.444, 106.000],
  ["M9", 500.000, 94.000], ["M9", 500.000, 100.000], ["M9", 500.000, 106.000],
  ["M9", 505.556, 94.000], ["M9", 505.556, 100.000], ["M9", 505.556, 106.000],
  ["M9", 544.444, 44.000], ["M9", 544.444, 50.000], ["M9", 544.444, 56.000],
  ["M9", 550.000, 44.000], ["M9", 550.000, 50.000], ["M9", 550.000, 56.000],
  ["M9", 555.556, 44.000], ["M9", 555.556, 50.000], ["M9", 555.556, 56.000],
  ["M9", 544.444, 94.000], ["M9", 544.444, 100.000], ["M9", 544.444, 106.000],
  ["M9", 550.000, 94.000], ["M9", 550.000, 100.000], ["M9", 550.000, 106.000],
  ["M9", 555.556, 94.000], ["M9", 555.556, 100.000], ["M9", 555.556, 106.000],
]
