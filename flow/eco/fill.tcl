# filler_placement would replace every fill cell of the block, so the fill taken out for an ECO placement
# goes back under its own name wherever no new cell lies, and the rest of a covered fill cell's span is
# filled from the widest fill cell down. A record of fill is {name master origin orient {x_min y_min x_max
# y_max}}. The names of the fill cells left out and of those added are returned.
proc lecc_restore_fill {block fill new_insts fill_cells} {
  set new_boxes {}
  foreach inst $new_insts {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set fill_masters {}
  foreach name $fill_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
      lappend fill_masters [list [$master getWidth] $master]
    }
  }
  set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]

  # A new fill cell takes no name that is in use or still to be put back, since the fill of an earlier
  # round holds ECO_FILLER names too.
  set pending [dict create]
  foreach item $fill {
    dict set pending [lindex $item 0] 1
  }

  set restored 0
  set removed {}
  set added {}
  set index 0
  foreach item $fill {
    lassign $item name master_name origin orient fill_box
    dict unset pending $name
    set master [[ord::get_db] findMaster $master_name]
    lassign $fill_box x y x_max y_max
    set spans {}
    foreach box $new_boxes {
      lassign $box bx by bx_max by_max
      if {$x < $bx_max && $bx < $x_max && $y < $by_max && $by < $y_max} {
        lappend spans [list $bx $bx_max]
      }
    }
    if {![llength $spans]} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setOrigin {*}$origin
      $inst setPlacementStatus PLACED
      incr restored
      continue
    }
    lappend removed $name

    # the free stretches of the span
    set free {}
    set start $x
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span span_min span_max
      if {$span_min > $start} {
        lappend free [list $start [expr {min($span_min, $x_max)}]]
      }
      set start [expr {max($start, $span_max)}]
    }
    if {$start < $x_max} {
      lappend free [list $start $x_max]
    }
    foreach stretch $free {
      lassign $stretch site stretch_max
      foreach candidate $fill_masters {
        lassign $candidate width master
        while {$site + $width <= $stretch_max} {
          while {[$block findInst "ECO_FILLER_$index"] ne "NULL" || [dict exists $pending "ECO_FILLER_$index"]} {
            incr index
          }
          set inst [odb::dbInst_create $block $master "ECO_FILLER_$index"]
          $inst setOrient $orient
          $inst setLocation $site $y
          $inst setPlacementStatus PLACED
          lappend added "ECO_FILLER_$index"
          incr site $width
          incr index
        }
      }
    }
  }
  utl::info FLW 783 "$restored fill cells put back, [llength $removed] under new cells replaced by [llength $added]"
  return [list $removed $added]
}
