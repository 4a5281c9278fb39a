# die and core of lecc_top in um, then the west edge of the partition row, printed as
# 'die_lx die_ly die_ux die_uy core_lx core_ly core_ux core_uy row_x'
# usage: outline.py WIDTH HEIGHT CHANNEL STRIP BAND_MIN MARGIN EAST_END
import math
import sys

partition_width, partition_height, channel, strip, band_min, margin, east_end = map(float, sys.argv[1:8])
partitions = 8

# heights snap to 2.16 um, the common step of rows, sites and the M2 to M7 tracks, and the partition x to
# 0.432 um, the step that keeps its M3 and M5 tracks and sites on the top's
step = 2.16
grid_x = 0.432

# the column sets the height: port strip, partition, band and margins. The die is then 2:1, and the width
# that the partitions and channels leave goes to the west end.
height = math.ceil((strip + partition_height + band_min + 2 * margin) / step - 1e-9) * step
width = 2 * height
row = partitions * partition_width + (partitions - 1) * channel
row_x = math.floor((width - margin - east_end - row) / grid_x + 1e-9) * grid_x
if row_x < margin:
    sys.exit(f"outline: the partition row of {row:.3f} um does not fit a {width:.3f} um die")
print(f"0 0 {width:.3f} {height:.3f} {margin:.3f} {margin:.3f} {width - margin:.3f} {height - margin:.3f} {row_x:.3f}")
