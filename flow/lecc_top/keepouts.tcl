source $::env(TOP_FLOW_DIR)/outline.tcl

proc um {value} {
  global dbu
  return [expr {int(round($value * $dbu))}]
}

# channels and row ends beside the partitions: soft blockages keep logic out, while legalisation may
# still put the clock trunk's and the ports' buffers there.
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lecc_chan"} continue
  set box [$inst getBBox]
  lappend edges [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set edges [lsort -real -index 0 $edges]
set gaps {}
set left $core_lx
foreach edge $edges {
  lappend gaps [list $left [lindex $edge 0] $band_ly]
  set left [lindex $edge 1]
}
lappend gaps [list $left $core_ux $band_ly]
foreach gap $gaps {
  lassign $gap low high top
  if {$high - $low < 0.054} continue
  set blockage [odb::dbBlockage_create $block [um $low] [um $strip_uy] [um $high] [um $top]]
  $blockage setSoft
}

# the port buffer strip holds the PHY port buffers only
set blockage [odb::dbBlockage_create $block [um $core_lx] [um $core_ly] [um $core_ux] [um $strip_uy]]
$blockage setSoft
