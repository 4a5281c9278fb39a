# scan_en reaches every scan flop and partition of the top from one port buffer. Left to repair_design,
# it became a chain of 25 buffers, so it is built here as a tree by location: the pins are split in halves
# across their longer side until a group is small enough for one buffer, and then the buffers alike.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
set fanout $::env(SCAN_ENABLE_FANOUT)

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set pin [[$iterm getMTerm] getBBox]
    return [list [expr {[$box xMin] + ([$pin xMin] + [$pin xMax]) / 2}] [expr {[$box yMin] + ([$pin yMin] + [$pin yMax]) / 2}]]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# groups of at most size entries {x y item}, split in halves across the longer side
proc split_groups {entries size} {
  if {[llength $entries] <= $size} { return [list $entries] }
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]]
}

# the net behind the port buffer
set port_net [[$block findBTerm scan_en] getNet]
set trunk ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set trunk [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$trunk eq ""} { utl::error FLW 770 "scan_en has no port buffer" }

set entries {}
foreach iterm [$trunk getITerms] {
  if {![$iterm isInputSignal]} continue
  lappend entries [list {*}[pin_point $iterm] $iterm]
}
set sinks [llength $entries]

set level 0
set buffers 0
while {[llength $entries] > $fanout} {
  set next {}
  foreach group [split_groups $entries $fanout] {
    set x [expr {int([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group])}]
    # the buffer and its net need names of their own, because a Verilog module cannot hold a net and an
    # instance of one name
    set name scan_enable_${level}_$buffers
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $trunk
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr buffers
  }
  set entries $next
  incr level
}
utl::info FLW 771 "scan_en: $sinks pins under $buffers buffers in $level levels"
