source $::env(TOP_FLOW_DIR)/outline.tcl

# every port gets a buffer. The PHY pins lie under the partitions, where there are no rows, so their buffers
# are put by hand at the foot of the nearer channel and held there through global placement.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set gaps {}
set edges [list $core_lx]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "lecc_chan"} continue
  lappend edges [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]
}
lappend edges $core_ux

# the channel rows, bottom first, as lists of free sites
set slots [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_ly * $dbu} continue
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set gap [expr {[lsearch -real -sorted -bisect $edges $centre] / 2}]
  dict lappend slots $gap [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free {y x_min x_max} {
  upvar taken taken
  if {![dict exists $taken $y]} { return 1 }
  foreach span [dict get $taken $y] {
    if {[lindex $span 0] < $x_max && $x_min < [lindex $span 1]} { return 0 }
  }
  return 1
}

# buffers by channel, the pin nearest the channel first
set queues [dict create]
foreach bterm [$block getBTerms] {
  if {![string match dfi_* [$bterm getName]]} continue
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq ""} { utl::error FLW 740 "[$bterm getName] has no port buffer" }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set index [expr {[lsearch -real -sorted -bisect $edges $x] / 2}]
  set west [expr {$x - [lindex $edges [expr {2 * $index + 1}]]}]
  set east [expr {[lindex $edges [expr {2 * $index + 2}]] - $x}]
  set gap [expr {$west < $east ? $index : $index + 1}]
  if {![dict exists $slots $gap]} { set gap [expr {$gap == $index ? $index + 1 : $index}] }
  dict lappend queues $gap [list [expr {min($west, $east)}] $buffer]
}

dict for {gap queue} $queues {
  set rows [lsort -integer -index 0 [dict get $slots $gap]]
  set row 0
  set x [lindex $rows 0 1]
  foreach entry [lsort -real -index 0 $queue] {
    set buffer [lindex $entry 1]
    set width [[$buffer getMaster] getWidth]
    while {1} {
      if {$row >= [llength $rows]} { utl::error FLW 741 "channel $gap has no room for its port buffers" }
      lassign [lindex $rows $row] y x_min x_max site orient
      if {$x + $width > $x_max} {
        incr row
        set x [lindex $rows $row 1]
        continue
      }
      if {[is_free $y $x [expr {$x + $width}]]} break
      incr x $site
    }
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
}
utl::info FLW 742 "PHY port buffers placed in the channels"
