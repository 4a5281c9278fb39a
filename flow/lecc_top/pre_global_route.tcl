# Repair puts a net's repeaters on the straight line between its pins, which can fall in the channel beside
# another partition, deep under the band. The net then has to cross a partition, which blocks M1 to M6, or
# climb to the band and back (route 4 trial: busy[7] from u_chan7's west edge to a repeater beside u_chan6
# at y = 145 um, 84 gcells of overflow through u_chan6). Such a cell moves straight up to the band's foot.
set block [ord::get_db_block]
set partitions {}
set band_foot 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk_dfi] ne "NULL"} {
    lappend partitions $inst
    set band_foot [expr {max($band_foot, [[$inst getBBox] yMax] + [[$inst getHalo] yMax])}]
  }
}
# hooks are sourced inside a procedure, so the procedure below reads the list at global level
set ::lecc_partitions $partitions
set depth [expr {int($::env(LECC_CHANNEL_CELL_DEPTH) * [$block getDbUnitsPerMicron])}]

# the partition edges, west and east, that face a channel point
proc lecc_facing {x} {
  set facing {}
  foreach partition $::lecc_partitions {
    set box [$partition getBBox]
    if {$x < [$box xMin] && [$box xMin] - $x < 10000} { lappend facing [list $partition west] }
    if {$x > [$box xMax] && $x - [$box xMax] < 10000} { lappend facing [list $partition east] }
  }
  return $facing
}

set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  if {$y > $band_foot - $depth} continue
  set facing [lecc_facing $x]
  if {![llength $facing]} continue

  # a side pin of a partition that does not face the cell's channel
  set stray 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set partition [$other getInst]
      if {$partition ni $::lecc_partitions} continue
      set box [$partition getBBox]
      set pin [$other getBBox]
      set side ""
      if {[$pin xMin] - [$box xMin] < 500} { set side west }
      if {[$box xMax] - [$pin xMax] < 500} { set side east }
      if {$side ne "" && [list $partition $side] ni $facing} { set stray 1 }
    }
  }
  if {!$stray} continue
  $inst setLocation $x $band_foot
  $inst setPlacementStatus PLACED
  utl::info FLW 776 "[$inst getName] moved from [ord::dbu_to_microns $y] um to the band's foot"
  incr moved
}
utl::info FLW 777 "$moved cells moved out of channels that their partition pins do not face"

# An output port's buffer far from its port moves next to it, so that the long wire lies on the net inside,
# which repair buffers (route 4 trial: scan_out[25] behind a buffer beside u_chan6, 569 ps of wire and
# 1.7 ns of slew to the west edge).
set core [$block getCoreArea]
set reach [expr {int($::env(LECC_PORT_BUFFER_REACH) * [$block getDbUnitsPerMicron])}]
set ported 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isFixed]} continue
  set pin [$bterm getBBox]
  lassign [$buffer getLocation] x y
  if {abs($x - [$pin xMin]) + abs($y - [$pin yMin]) <= $reach} continue
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr ported
}
utl::info FLW 778 "$ported output port buffers moved next to their ports"
if {$moved || $ported} {
  detailed_placement
}
