source $::env(TOP_FLOW_DIR)/outline.tcl

# the clock root (mux, divider and reset synchronizers) is placed by hand at the centre of the band and
# fixed, so that the three divided roots leave one spot. The placer's regions diverge on a cluster this small.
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

# free sites in the band rows nearest its middle, outward from the centre line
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
set middle [expr {($band_ly + $band_uy) / 2 * $dbu}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $centre_x * $dbu || [$box xMax] < $centre_x * $dbu} continue
  if {[$box yMin] < $band_ly * $dbu} continue
  lappend rows [list [expr {abs([$box yMin] - $middle)}] $row]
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
if {[llength $members] > 0} { utl::error FLW 722 "[llength $members] clock root instances found no site at the band centre" }
utl::info FLW 723 "clock root placed at the band centre"
