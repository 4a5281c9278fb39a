source $::env(TOP_FLOW_DIR)/outline.tcl

# The clock root (mux, divider and reset synchronizers) is placed by hand over the channel between u_chan3
# and u_chan4, at the foot of the band, and fixed, so that the three divided roots leave one spot at the
# height of the partitions' clock pins. At the band's centre the pin's wire and every trunk climbed 25 um
# more. The placer's regions diverge on a cluster this small.
set members {}
foreach inst [$block getInsts] {
  foreach prefix $::env(CLOCK_ROOT_INSTANCES) {
    if {[string match "${prefix}*" [$inst getName]]} {
      lappend members $inst
      break
    }
  }
}
if {[llength $members] == 0} { utl::error FLW 720 "no clock root instance under $::env(CLOCK_ROOT_INSTANCES)" }

# free sites in the band rows nearest its foot, outward from the centre line. The two lowest rows over
# the partitions' halo are left to the trunks' buffers (clock_trunk.tcl).
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { lappend taken [$inst getBBox] }
}
proc free_at {x_min y_min x_max y_max} {
  upvar taken taken
  foreach box $taken {
    if {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]} { return 0 }
  }
  return 1
}
# the foot: the partitions' top edge and halo, read from the database, since the placement stage
# no longer has the floorplan's settings
set foot 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk_dfi] ne "NULL"} {
    set foot [expr {max($foot, [[$inst getBBox] yMax] + [[$inst getHalo] yMax])}]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $centre_x * $dbu || [$box xMax] < $centre_x * $dbu} continue
  if {[$box yMin] < $foot + 2 * [[$row getSite] getHeight]} continue
  lappend rows [list [expr {[$box yMin] - $foot}] $row]
}
set members [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $members]
foreach entry [lsort -real -index 0 $rows] {
  if {[llength $members] == 0} break
  set row [lindex $entry 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set y [$box yMin]
  set height [[$row getSite] getHeight]
  set x [expr {[$box xMin] + max(0, int(($centre_x * $dbu - 6 * $dbu - [$box xMin]) / $site)) * $site}]
  while {$x < $centre_x * $dbu + 6 * $dbu && [llength $members] > 0} {
    set inst [lindex $members 0]
    set width [[$inst getMaster] getWidth]
    if {[free_at $x $y [expr {$x + $width}] [expr {$y + $height}]] && $x + $width <= [$box xMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend taken [$inst getBBox]
      set members [lrange $members 1 end]
    }
    incr x $site
  }
}
if {[llength $members] > 0} { utl::error FLW 722 "[llength $members] clock root instances found no site at the foot of the band" }
utl::info FLW 723 "clock root placed at the foot of the band"
