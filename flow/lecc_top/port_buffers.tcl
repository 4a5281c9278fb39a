source $::env(TOP_FLOW_DIR)/outline.tcl
global occupied

# every port that switches gets a buffer. buffer_ports skips scan_mode, which the constraints hold by case
# analysis, so it gets one by hand.
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports
set scan_mode [$block findBTerm scan_mode]
if {$scan_mode ne "NULL"} {
  insert_buffer -net [[$scan_mode getNet] getName] -buffer_cell $::env(PORT_BUFFER_CELL) -buffer_name input_scan_mode
}

# the port's buffer: the buffer on the port's net
proc port_buffer {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} { return $inst }
  }
  utl::error FLW 740 "[$bterm getName] has no port buffer"
}

proc pin_x {bterm} {
  global dbu
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# rows between two heights, with the sites that placed cells already take
proc rows_between {low high} {
  global block dbu occupied
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $low * $dbu - 1 || [$box yMax] > $high * $dbu + 1} continue
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach row $rows {
      lassign $row y x_min x_max site
      if {[$box yMin] > $y || [$box yMax] <= $y} continue
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
        set occupied($y,[expr {($x - $x_min) / $site}]) 1
      }
    }
  }
  return $rows
}

# put a buffer on the free sites nearest to a point in any of the rows, and hold it there
proc place_near {inst x rows} {
  global dbu occupied
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    lassign $row y x_min x_max site orient
    set sites [expr {$width / $site}]
    set last [expr {($x_max - $x_min) / $site - $sites}]
    set wanted [expr {int(round(($x * $dbu - $width / 2.0 - $x_min) / $site))}]
    for {set step 0} {$step <= $last} {incr step} {
      set found ""
      foreach start [list [expr {$wanted - $step}] [expr {$wanted + $step}]] {
        if {$start < 0 || $start > $last} continue
        set free 1
        for {set k 0} {$k < $sites} {incr k} {
          if {[info exists occupied($y,[expr {$start + $k}])]} { set free 0; break }
        }
        if {$free} { set found $start; break }
      }
      if {$found ne ""} break
      if {$best ne "" && $step > [lindex $best 0]} break
    }
    if {$found eq ""} continue
    if {$best eq "" || $step < [lindex $best 0]} { set best [list $step $row $found] }
  }
  if {$best eq ""} { utl::error FLW 741 "no free site for [$inst getName]" }
  lassign $best step row start
  lassign $row y x_min x_max site orient
  for {set k 0} {$k < $width / $site} {incr k} { set occupied($y,[expr {$start + $k}]) 1 }
  $inst setOrient $orient
  $inst setLocation [expr {$x_min + $start * $site}] $y
  $inst setPlacementStatus FIRM
  return [expr {abs($x_min + $start * $site + $width / 2.0 - $x * $dbu) / $dbu}]
}

# PHY port buffers in the strip, each straight under the partition pin that its net reaches, in the
# order of the pins so that the nets keep their order
set strip_rows [rows_between $core_ly $strip_uy]
set ports {}
foreach bterm [$block getBTerms] {
  if {![string match dfi_* [$bterm getName]]} continue
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "lecc_chan"} { set target $iterm }
  }
  if {$target eq ""} {
    # the port buffer stands between the port and the partition
    set buffer [port_buffer $bterm]
    foreach pin {A Y} {
      foreach iterm [[[$buffer findITerm $pin] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "lecc_chan"} { set target $iterm }
      }
    }
  }
  if {$target eq ""} { utl::error FLW 743 "[$bterm getName] reaches no partition" }
  set inst_box [[$target getInst] getBBox]
  set pin_box [[$target getMTerm] getBBox]
  lappend ports [list [expr {([$inst_box xMin] + ([$pin_box xMin] + [$pin_box xMax]) / 2.0) / $dbu}] $bterm]
}
set worst 0.0
foreach entry [lsort -real -index 0 $ports] {
  lassign $entry x bterm
  set worst [expr {max($worst, [place_near [port_buffer $bterm] $x $strip_rows])}]
}
utl::info FLW 742 "[llength $ports] PHY port buffers placed in the strip, at most [format %.3f $worst] um off their partition pin"

# controller port buffers in the rows over the SRAM groups, each under its die pin
set top_rows [rows_between [expr {$band_uy - $::env(CTL_BUFFER_ROWS_HEIGHT)}] $band_uy]
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match ctl_* [$bterm getName]]} { lappend ports [list [pin_x $bterm] $bterm] }
}
set worst 0.0
foreach entry [lsort -real -index 0 $ports] {
  lassign $entry x bterm
  set worst [expr {max($worst, [place_near [port_buffer $bterm] $x $top_rows])}]
}
utl::info FLW 744 "[llength $ports] controller port buffers placed over the SRAM groups, at most [format %.3f $worst] um off their pin"
