source $::env(TOP_FLOW_DIR)/outline.tcl

# partitions along the south core edge, west to east in channel order
set partition_names [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lecc_chan"} continue
  set index [partition_index [$inst getName]]
  dict set partition_names $index [$inst getName]
  place_macro -macro_name [$inst getName] -location [list [partition_x $index] $core_ly] -orientation R0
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

# upright SRAMs over their partition, pins facing a logic column: west of the centre the group reads
# MY, column, R0, MY, column from west to east, and east of it the mirror image, so that both halves
# meet at the clock root with a column each
set sram_width $::env(SRAM_WIDTH)
set sram_height $::env(SRAM_HEIGHT)
# the two SRAMs that stand back to back keep a gap for place_macro's snap to the tracks
set gap 0.54
set column [expr {($partition_width - 3 * $sram_width - $gap) / 2}]
set sram_y [expr {$band_ly + ($band_uy - $band_ly - $sram_height) / 2}]
set sram_y [expr {round($sram_y / 2.16) * 2.16}]

for {set index 0} {$index < $partitions} {incr index} {
  if {![dict exists $groups $index] || [llength [dict get $groups $index]] != 3} {
    utl::error FLW 701 "[dict get $partition_names $index] has no group of three SRAMs"
  }
  set x [partition_x $index]
  if {$index < $partitions / 2} {
    set slots [list \
      [list [expr {$x + $partition_width - $column - $sram_width}] MY] \
      [list [expr {$x + $sram_width + $column}] R0] \
      [list $x MY]]
  } else {
    set slots [list \
      [list [expr {$x + $column}] R0] \
      [list [expr {$x + $column + $sram_width + $gap}] MY] \
      [list [expr {$x + $partition_width - $sram_width}] R0]]
  }
  foreach member [lsort -integer -index 0 [dict get $groups $index]] slot $slots {
    lassign $slot sram_x orientation
    set sram_x [expr {round($sram_x / 0.054) * 0.054}]
    place_macro -macro_name [[lindex $member 1] getName] -location [list $sram_x $sram_y] -orientation $orientation
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
