source $::env(TOP_FLOW_DIR)/outline.tcl
global track pin_size

set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# track origin and pitch by layer, in the direction along the edge
array set track {M4 {0.012 0.048} M5 {0.012 0.048} M7 {0.016 0.064}}
array set pin_size {M4 {0.192 0.024} M5 {0.024 0.192} M7 {0.032 0.256}}

proc on_track {layer position} {
  global track
  lassign $track($layer) origin pitch
  return [expr {round(($position - $origin) / $pitch) * $pitch + $origin}]
}

proc put_pin {name layer x y} {
  global pin_size
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $pin_size($layer) -force_to_die_boundary
}

# the partition pin on a port's net, or an empty list
proc partition_pin {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "lecc_chan"} { return [list [$inst getName] [$iterm getMTerm]] }
  }
  return ""
}

proc pin_centre_x {mterm} {
  global dbu
  set box [$mterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# clocks and resets at their planned places: clk_dfi and rst_dfi_n in the channel between u_chan3 and u_chan4
set clock_x [on_track M5 $centre_x]
put_pin clk_dfi M5 $clock_x 0
put_pin rst_dfi_n M5 [on_track M5 [expr {$centre_x + 1.0}]] 0
put_pin rst_ctl_n M7 [on_track M7 $centre_x] $die_uy
# the divided clocks' phase beside it on M5, inside the half micron that the controller pins leave free
put_pin {clk_phase[0]} M5 [on_track M5 [expr {$centre_x - 0.24}]] $die_uy
put_pin {clk_phase[1]} M5 [on_track M5 [expr {$centre_x + 0.24}]] $die_uy

# PHY pins straight under the partition pin that they feed, on its layer
set controller [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set found [partition_pin $bterm]
  if {[string match dfi_* $name]} {
    if {$found eq ""} { utl::error FLW 710 "$name reaches no partition" }
    lassign $found partition mterm
    set index [partition_index $partition]
    put_pin $name M5 [on_track M5 [expr {[partition_x $index] + [pin_centre_x $mterm]}]] 0
  } elseif {[string match ctl_* $name]} {
    # ports that reach no partition (the replay request) are anchored on the channel's share of the edge
    regexp {\[(\d+)\]$} $name -> bit
    if {$found ne ""} {
      lassign $found partition mterm
      set index [partition_index $partition]
      set anchor [expr {[partition_x $index] + [pin_centre_x $mterm]}]
    } else {
      set index -1
      set anchor 0
    }
    dict lappend controller $name [list $index $anchor]
  }
}

# a port of the replay request takes the channel of its bit, from the bus width
set widths [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(.*)\[\d+\]$} [$bterm getName] -> base]} { dict incr widths $base }
}
foreach name [dict keys $controller] {
  lassign [lindex [dict get $controller $name] 0] index anchor
  if {$index >= 0} continue
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set index [expr {$bit / ([dict get $widths $base] / $partitions)}]
  } else {
    utl::error FLW 713 "$name reaches no partition and names no channel"
  }
  set anchor [expr {[partition_x $index] + $partition_width / 2}]
  dict set controller $name [list [list $index $anchor]]
}

# controller pins over their own partition, on M5 and M7 alternately at two-track spacing, in the order of
# the partition pins so that the nets do not cross
set reserved [on_track M7 $centre_x]
for {set index 0} {$index < $partitions} {incr index} {
  set low [expr {max($core_lx, [partition_x $index] - $channel / 2)}]
  set high [expr {min($core_ux, [partition_x $index] + $partition_width + $channel / 2)}]
  set slots {}
  foreach layer {M5 M7} {
    lassign $track($layer) origin pitch
    for {set x [on_track $layer [expr {$low + $pitch}]]} {$x < $high - $pitch} {set x [expr {$x + 2 * $pitch}]} {
      if {abs($x - $reserved) < 0.5} continue
      lappend slots [list $x $layer]
    }
  }
  set slots [lsort -real -index 0 $slots]
  set names {}
  dict for {name entries} $controller {
    lassign [lindex $entries 0] owner anchor
    if {$owner == $index} { lappend names [list $anchor $name] }
  }
  set names [lsort -real -index 0 $names]
  if {[llength $names] > [llength $slots]} {
    utl::error FLW 711 "u_chan$index: [llength $names] controller pins for [llength $slots] places"
  }
  set count [llength $names]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $slots [expr {int($k * [llength $slots] / $count)}]] x layer
    put_pin [lindex $names $k 1] $layer $x $die_uy
  }
}

# register port in the band's height and test pins below it, on the west edge at two-track spacing
set register {}
set test {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match reg_* $name] || $name eq "rst_reg_n"} { lappend register $name }
  if {[string match scan_* $name] || $name eq "clk_scan"} { lappend test $name }
}
set y [on_track M4 [expr {$band_uy - 1.0}]]
foreach name [lsort -dictionary $register] {
  put_pin $name M4 0 $y
  set y [expr {$y - 0.096}]
}
set y [on_track M4 [expr {$band_ly - 1.0}]]
foreach name [lsort -dictionary $test] {
  put_pin $name M4 0 $y
  set y [expr {$y - 0.096}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} { utl::error FLW 712 "[$bterm getName] has no place" }
}
