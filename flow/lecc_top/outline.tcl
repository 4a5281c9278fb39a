# partition row and band geometry shared by the floorplan hooks (um)
# ORFS sources hooks inside a procedure, so what the procedures below share is declared global
global block dbu core_lx core_ly core_ux core_uy partition_width partition_height channel partitions grid_x row_start strip_uy band_ly band_uy centre_x

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

set partition_master [[ord::get_db] findMaster lecc_chan]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set channel $::env(LECC_CHANNEL_WIDTH)
set partitions 8

# partitions keep the M3, M4 and M5 tracks and the sites when their origin is on 0.432 um
set grid_x 0.432
set row_start $::env(PARTITION_ROW_X)

proc partition_x {index} {
  global row_start partition_width channel grid_x
  set x [expr {$row_start + $index * ($partition_width + $channel)}]
  return [expr {round($x / $grid_x) * $grid_x}]
}

# channel order is the number in a partition's instance name (u_chan0 to u_chan7)
proc partition_index {name} {
  if {![regexp {(\d+)\D*$} $name -> index]} { utl::error FLW 702 "partition $name has no channel number" }
  return $index
}

# the partitions stand on the port buffer strip, and the band lies over them
set strip_uy [expr {$core_ly + $::env(PORT_STRIP_HEIGHT)}]
set band_ly [expr {$strip_uy + $partition_height}]
set band_uy $core_uy

# the clock root stands over the channel between u_chan3 and u_chan4, where clk_dfi enters
set centre_x [expr {([partition_x 3] + $partition_width + [partition_x 4]) / 2}]
