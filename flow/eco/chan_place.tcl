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

# fill back where no new cell lies, under its own name
source [file join [file dirname [info script]] fill.tcl]
lecc_restore_fill $block $fill $new_insts $::env(FILL_CELLS)
foreach item $held {
  [lindex $item 0] setPlacementStatus [lindex $item 1]
}
check_placement -verbose
global_connect
orfs_write_db $::env(ECO_PLACED)
