source $::env(TOP_FLOW_DIR)/outline.tcl

# partitions on the port buffer strip, west to east in channel order. Rows run on right under a partition
# (no halo below it), so that each PHY port buffer stands straight under its pin.
set partition_names [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lecc_chan"} continue
  set index [partition_index [$inst getName]]
  dict set partition_names $index [$inst getName]
  place_macro -macro_name [$inst getName] -location [list [partition_x $index] $strip_uy] -orientation R0
  set halo [expr {int(round($::env(MACRO_ROWS_HALO_X) * $dbu))}]
  odb::dbBox_create $inst $halo 0 $halo [expr {int(round($::env(MACRO_ROWS_HALO_Y) * $dbu))}]
}
if {[dict size $partition_names] != $partitions} { utl::error FLW 703 "[dict size $partition_names] partitions found" }

# each SRAM belongs to the partition that its read data reaches, and its rank is the lowest bit it feeds
proc reached_partition_pin {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "lecc_chan"} {
      return [list [$inst getName] [[$iterm getMTerm] getName]]
    }
    if {$depth == 0 || [[$inst getMaster] isBlock]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set found [reached_partition_pin [$output getNet] [expr {$depth - 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set term [$inst findITerm "rdata_out\[0\]"]
  set found [reached_partition_pin [$term getNet] 3]
  if {$found eq ""} {
    utl::error FLW 700 "[$inst getName]: its read data reaches no partition"
  }
  lassign $found partition pin
  regexp {\[(\d+)\]} $pin -> bit
  dict lappend groups [partition_index $partition] [list $bit $inst]
}

# upright SRAMs over their partition, pins facing a logic column. The partition's retry pins carry data
# bits 0 to 63 on its west half and 64 to 127 on its east half, so from west to east the group reads: the
# SRAM of bits 0 to 63 (MY), the west column, the sideband and address SRAM (R0), the east column, and the
# SRAM of bits 64 to 127 (R0), each column under the pins that it serves
set sram_width $::env(SRAM_WIDTH)
set sram_height $::env(SRAM_HEIGHT)
set column [expr {($partition_width - 3 * $sram_width) / 2}]

# the SRAMs hang under the rows of the controller port buffers, which keep a halo above them, and leave
# the rest of the band under them for the retry buses. Their M4 pins stay on the M2 and M4 tracks.
set sram_top [expr {$band_uy - $::env(CTL_BUFFER_ROWS_HEIGHT) - $::env(MACRO_ROWS_HALO_Y)}]
set sram_y [expr {floor(($sram_top - $sram_height) / 0.144 + 1e-9) * 0.144}]

for {set index 0} {$index < $partitions} {incr index} {
  if {![dict exists $groups $index] || [llength [dict get $groups $index]] != 3} {
    utl::error FLW 701 "[dict get $partition_names $index] has no group of three SRAMs"
  }
  set x [partition_x $index]
  set slots [list \
    [list $x MY] \
    [list [expr {$x + $partition_width - $sram_width}] R0] \
    [list [expr {$x + $sram_width + $column}] R0]]
  foreach member [lsort -integer -index 0 [dict get $groups $index]] slot $slots {
    lassign $slot sram_x orientation
    set sram_x [expr {round($sram_x / 0.054) * 0.054}]
    place_macro -macro_name [[lindex $member 1] getName] -location [list $sram_x $sram_y] -orientation $orientation
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
