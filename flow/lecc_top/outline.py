# die and core of lecc_top in um, printed as 'die_lx die_ly die_ux die_uy core_lx core_ly core_ux core_uy'
# sizes snap to 2.16 um, the common step of rows, sites and the M4 to M7 tracks
import math
import sys

partition_width, partition_height, channel, band, margin = map(float, sys.argv[1:6])
step = 2.16
row = 8 * partition_width + 7 * channel + 2 * margin
height = max(partition_height + band + 2 * margin, row / 2)
height = math.ceil(height / step - 1e-9) * step
width = 2 * height
print(f"0 0 {width:.3f} {height:.3f} {margin:.3f} {margin:.3f} {width - margin:.3f} {height - margin:.3f}")
