# Floorplan check after the power grid: in the band above the partitions' halo, where the SRAMs cut the
# rows, every end of a row segment has, on both rails along the row, an M2-M3 via of the rail's net within
# RAIL_END_VIA_DISTANCE um. A cell at a segment end is fed along its M1 and M2 rails from the nearest via
# only; where the SRAMs' halos cut the rows between two M5 straps, that via lay up to 5.4 um from the end,
# and the band's clock buffers there set the top's largest static drop. The check stops the flow with
# FLW-0710 and lists each end over the distance.
source $::env(TOP_FLOW_DIR)/outline.tcl

proc rail_end_check {} {
  global block dbu band_ly
  set limit $::env(RAIL_END_VIA_DISTANCE)
  # via centres on the M2 rails, by net and rail centre line
  array set vias {}
  foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} { utl::error FLW 711 "no supply net $net" }
    foreach swire [$db_net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[[$via getBottomLayer] getName] ne "M2"} continue
        lappend vias($net,[expr {([$box yMin] + [$box yMax]) / 2}]) [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[array size vias] == 0} { utl::error FLW 712 "no M2-M3 via on VDD or VSS" }
  set ends 0
  set over {}
  set worst 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < round(($band_ly + $::env(MACRO_ROWS_HALO_Y)) * $dbu)} continue
    foreach y [list [$box yMin] [$box yMax]] {
      set nets {}
      foreach net {VDD VSS} { if {[info exists vias($net,$y)]} { lappend nets $net } }
      if {[llength $nets] != 1} {
        utl::error FLW 713 "[$row getName]: rail at y [expr {$y / double($dbu)}] has M2-M3 vias of [llength $nets] nets"
      }
      set net [lindex $nets 0]
      set xs [lsort -integer [lmap x $vias($net,$y) {
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        set x
      }]]
      foreach end {west east} {
        incr ends
        if {![llength $xs]} {
          set distance [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        } elseif {$end eq "west"} {
          set distance [expr {([lindex $xs 0] - [$box xMin]) / double($dbu)}]
        } else {
          set distance [expr {([$box xMax] - [lindex $xs end]) / double($dbu)}]
        }
        set worst [expr {max($worst, $distance)}]
        if {$distance > $limit} {
          lappend over [format "%s %s end at x %.3f, rail %s at y %.3f: nearest via %.3f um" [$row getName] $end \
            [expr {[$box [expr {$end eq "west" ? "xMin" : "xMax"}]] / double($dbu)}] $net [expr {$y / double($dbu)}] $distance]
        }
      }
    }
  }
  if {$ends == 0} { utl::error FLW 714 "no row in the band" }
  foreach line $over { puts "rail end: $line" }
  puts [format "rail ends in the band: %d, %d over %.3f um, worst %.3f um" $ends [llength $over] $limit $worst]
  if {[llength $over]} { utl::error FLW 710 "[llength $over] band rail ends lie over $limit um from a via" }
}
rail_end_check
