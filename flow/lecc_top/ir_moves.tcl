# Supply drop at the cells of highest power. A cell draws its current from its two rails (M1 and M2
# followpins), which the grid feeds only where an M5 strap of the rail's net crosses them, through an M2-M3
# via every 5.4 um for each net. Beside the SRAMs the band's rows are segments of about 9 um between the
# SRAMs' halos, with one or two strap pairs, and a strap that runs less than a via's width over a row end
# gives it no via, so a cell at a row end can lie over 5 um of rail from the nearest via of one net. The
# drop along such a rail is deepest at the cells of highest power, the clock tree's buffers.
#
# lecc_ir_moves moves each standard cell whose power (the slow corner's, from the timer's activities) is at
# least LECC_IR_POWER_UW to the nearest free place, in its row or up to LECC_IR_ROW_SEARCH rows away,
# where a via of each of its two rails lies within LECC_IR_RAIL_REACH um of its outline, and lists the
# moves and the cells that it could not place so in REPORTS_DIR/NAME.rpt. The caller opens and closes an
# incremental global route around it.

proc lecc_ir_um {dbu_value} {
  return [format %.3f [ord::dbu_to_microns $dbu_value]]
}

# M2-M3 vias of both supply nets, as a dict from the rail's y (a row's edge, dbu) to the sorted list of the
# vias' centre x; a via whose centre lies on no row edge is left out and counted
proc lecc_ir_rail_vias {block} {
  set edges [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set edges [$box yMin] 1
    dict set edges [$box yMax] 1
  }
  set vias [dict create]
  set off_rail 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 734 "no supply net $name" }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {![dict exists $edges $y]} {
          incr off_rail
          continue
        }
        dict lappend vias $y [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[dict size $vias] == 0} { utl::error FLW 735 "no M2-M3 via of either supply net on a row edge" }
  utl::info FLW 736 "M2-M3 supply vias on [dict size $vias] row edges; $off_rail off the row edges"
  return [dict map {y xs} $vias { lsort -integer -unique $xs }]
}

# distance (dbu) from the nearest x of a sorted list to the span lo..hi; -1 if the list is empty
proc lecc_ir_span_distance {xs lo hi} {
  set best -1
  foreach x $xs {
    set d [expr {$x < $lo ? $lo - $x : ($x > $hi ? $x - $hi : 0)}]
    if {$best < 0 || $d < $best} { set best $d }
    if {$x > $hi} break
  }
  return $best
}

# a cell's distance to its farther rail's nearest via, at lower-left x, y and width w
proc lecc_ir_cell_distance {vias x y w h} {
  set worst 0
  foreach rail [list $y [expr {$y + $h}]] {
    if {![dict exists $vias $rail]} { return -1 }
    set d [lecc_ir_span_distance [dict get $vias $rail] $x [expr {$x + $w}]]
    if {$d < 0} { return -1 }
    set worst [expr {max($worst, $d)}]
  }
  return $worst
}

# x ranges (dbu, lower-left x) at which a cell of width w lies within reach of a via of each rail
proc lecc_ir_windows {vias y h w reach lo hi} {
  set result [list [list $lo $hi]]
  foreach rail [list $y [expr {$y + $h}]] {
    if {![dict exists $vias $rail]} { return {} }
    set allowed {}
    foreach x [dict get $vias $rail] {
      set a [expr {$x - $w - $reach}]
      set b [expr {$x + $reach}]
      if {$b < $lo || $a > $hi} continue
      lappend allowed [list $a $b]
    }
    set next {}
    foreach r $result {
      foreach a $allowed {
        set l [expr {max([lindex $r 0], [lindex $a 0])}]
        set u [expr {min([lindex $r 1], [lindex $a 1])}]
        if {$l <= $u} { lappend next [list $l $u] }
      }
    }
    set result $next
  }
  return $result
}

proc lecc_ir_moves {name} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $::env(LECC_IR_RAIL_REACH)]
  set threshold [expr {$::env(LECC_IR_POWER_UW) * 1e-6}]
  set row_search $::env(LECC_IR_ROW_SEARCH)
  set span [ord::microns_to_dbu 20]
  set vias [lecc_ir_rail_vias $block]
  set corner [sta::cmd_scene]

  # row segments by their y, and the placed cells' spans on them
  set segments [dict create]
  set height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] $site [$row getOrient]]
  }
  set taken [dict create]
  set candidates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
      dict lappend taken $y [list [$box xMin] [$box xMax] [$inst getName]]
    }
    if {[$box getDY] != $height || [[$inst getMaster] getType] ne "CORE"} continue
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} {
      utl::error FLW 737 "[$inst getName]: not found by the timer"
    }
    set power [lindex [sta::instance_power $sta_inst $corner] 3]
    if {$power < $threshold} continue
    lappend candidates [list $inst $power]
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  utl::info FLW 738 "[llength $candidates] cells at [set ::env(LECC_IR_POWER_UW)] uW or more"

  set report [open $::env(REPORTS_DIR)/$name.rpt w]
  puts $report "# cell power_uW distance_before_um distance_after_um x_before y_before x_after y_after"
  set moved 0
  set left {}
  foreach entry $candidates {
    lassign $entry inst power
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set w [$box getDX]
    set before [lecc_ir_cell_distance $vias $x0 $y0 $w $height]
    if {$before >= 0 && $before <= $reach} continue
    # the nearest free place within reach of both rails' vias, rows counted as 2 um of travel each
    set best {}
    for {set step 0} {$step <= 2 * $row_search} {incr step} {
      set dy [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1) * $height}]
      set y [expr {$y0 + $dy}]
      if {![dict exists $segments $y]} continue
      set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
      foreach segment [dict get $segments $y] {
        lassign $segment s_lo s_hi site orient
        set lo [expr {max($s_lo, $x0 - $span)}]
        set hi [expr {min($s_hi - $w, $x0 + $span)}]
        if {$lo > $hi} continue
        # free gaps of the segment, without the cell itself
        set occupied {}
        foreach t $spans {
          lassign $t t_lo t_hi t_name
          if {$t_name eq [$inst getName] || $t_hi <= $s_lo || $t_lo >= $s_hi} continue
          lappend occupied [list $t_lo $t_hi]
        }
        set gaps {}
        set edge $s_lo
        foreach t [lsort -integer -index 0 $occupied] {
          if {[lindex $t 0] > $edge} { lappend gaps [list $edge [lindex $t 0]] }
          set edge [expr {max($edge, [lindex $t 1])}]
        }
        if {$s_hi > $edge} { lappend gaps [list $edge $s_hi] }
        foreach gap $gaps {
          set g_lo [expr {max($lo, [lindex $gap 0])}]
          set g_hi [expr {min($hi, [lindex $gap 1] - $w)}]
          if {$g_lo > $g_hi} continue
          foreach window [lecc_ir_windows $vias $y $height $w $reach $g_lo $g_hi] {
            # sites inside the window, the one nearest the cell's place
            set first [expr {$s_lo + int(ceil(double([lindex $window 0] - $s_lo) / $site)) * $site}]
            set last [expr {$s_lo + int(floor(double([lindex $window 1] - $s_lo) / $site)) * $site}]
            if {$first > $last} continue
            set x [expr {$s_lo + int(round(double($x0 - $s_lo) / $site)) * $site}]
            set x [expr {min(max($x, $first), $last)}]
            set cost [expr {abs($x - $x0) + abs($dy) / $height * [ord::microns_to_dbu 2]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y $orient] }
          }
        }
      }
    }
    if {$best eq ""} {
      lappend left [$inst getName]
      puts $report "[$inst getName] [format %.1f [expr {$power * 1e6}]] [lecc_ir_um $before] - [lecc_ir_um $x0] [lecc_ir_um $y0] - -"
      continue
    }
    lassign $best cost x y orient
    # the cell leaves its place and takes the new one
    set spans [dict get $taken $y0]
    set index [lsearch -exact -index 2 $spans [$inst getName]]
    dict set taken $y0 [lreplace $spans $index $index]
    dict lappend taken $y [list $x [expr {$x + $w}] [$inst getName]]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    set after [lecc_ir_cell_distance $vias $x $y $w $height]
    puts $report "[$inst getName] [format %.1f [expr {$power * 1e6}]] [lecc_ir_um $before] [lecc_ir_um $after] [lecc_ir_um $x0] [lecc_ir_um $y0] [lecc_ir_um $x] [lecc_ir_um $y]"
    incr moved
  }
  close $report
  utl::info FLW 739 "$moved cells moved within [set ::env(LECC_IR_RAIL_REACH)] um of a via of each rail"
  foreach name $left {
    utl::warn FLW 729 "$name: no free place within reach of both rails' vias, left as it is"
  }
  return $moved
}
