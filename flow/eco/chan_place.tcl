# The ECO's new cells placed among the released ones, which stay where they are, with the fill mended
# around them. Writes ECO_PLACED.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_NETLIST_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# every released cell held, fill taken out and kept to be put back
set new_insts {}
set held {}
set fill {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend new_insts $inst
  } elseif {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  } else {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers
utl::info FLW 780 "[llength $new_insts] new cells, [llength $held] cells held, [llength $fill] fill cells taken out"

# each new cell starts at the middle of the placed pins on its nets
foreach inst $new_insts {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {![[$other getInst] isPlaced]} continue
      set box [[$other getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 781 "[$inst getName] has no placed neighbour"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach inst $new_insts {
  set box [$inst getBBox]
  utl::info FLW 782 "[$inst getName] [[$inst getMaster] getName] at [$box xMin] [$box yMin]"
}

# fill back where no new cell lies, under its own name, then the rest of each covered fill cell's span.
# filler_placement would replace every fill cell of the block.
set new_boxes {}
foreach inst $new_insts {
  set box [$inst getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_masters {}
foreach name $::env(FILL_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} {
    lappend fill_masters [list [$master getWidth] $master]
  }
}
set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
set restored 0
set added_fill 0
foreach item $fill {
  lassign $item name master_name origin orient fill_box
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
  # the free stretches of the span, each filled from the widest fill cell down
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
        set inst [odb::dbInst_create $block $master "ECO_FILLER_$added_fill"]
        $inst setOrient $orient
        $inst setLocation $site $y
        $inst setPlacementStatus PLACED
        incr site $width
        incr added_fill
      }
    }
  }
}
utl::info FLW 783 "$restored fill cells put back, [expr {[llength $fill] - $restored}] under new cells replaced by $added_fill"
foreach item $held {
  [lindex $item 0] setPlacementStatus [lindex $item 1]
}
check_placement -verbose
global_connect
orfs_write_db $::env(ECO_PLACED)
