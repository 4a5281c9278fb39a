# A clock driver whose sinks see more than LECC_CLOCK_SLEW_TARGET at the slow corner gets a copy beside
# it, on the same inputs, which takes the half of its sinks farthest from it. The copy keeps every sink at
# its tree level, where a buffer in series would add one. The builder sized its clusters by count and
# diameter only, and some of its nets of 16 sinks passed 60 ps.
# A caller that has loaded routed parasitics sets ::lecc_clock_slew_routed: the sinks' slews are then read
# on them, and only the tree builder's buffers (clkbuf_*) are copied, never a designed trunk's. With
# ::lecc_clock_slew_find_only set as well, the script only lists the drivers in ::lecc_clock_slew_over,
# and a later run without it copies those.
set block [ord::get_db_block]
set lecc_routed [expr {[info exists ::lecc_clock_slew_routed] && $::lecc_clock_slew_routed}]
if {!$lecc_routed} {
  estimate_parasitics -placement
}

proc lecc_worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

# the channel gates and free buffers drive the heads that clock_balance.tcl balances, and stay single
set given [expr {[info exists ::lecc_clock_slew_over] && ![info exists ::lecc_clock_slew_find_only]}]
set over [expr {$given ? $::lecc_clock_slew_over : {}}]
set candidates [expr {$given ? {} : [$block getInsts]}]
foreach inst $candidates {
  if {[string match u_clock.u_gate_* [$inst getName]] || [string match *_free_buffer [$inst getName]]} continue
  if {$lecc_routed && ![string match clkbuf_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[lecc_worst_sink_slew $net] > $::env(LECC_CLOCK_SLEW_TARGET)} { lappend over [list $inst $net] }
  }
}

if {[info exists ::lecc_clock_slew_find_only]} {
  set ::lecc_clock_slew_over $over
  return
}
set index 0
foreach entry $over {
  lassign $entry inst net
  lassign [$inst getLocation] x y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    lappend sinks [list [expr {abs($sink_x - $x) + abs($sink_y - $y)}] $iterm $sink_x $sink_y]
  }
  set far [lrange [lsort -integer -decreasing -index 0 $sinks] 0 [expr {[llength $sinks] / 2 - 1}]]
  if {![llength $far]} continue

  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
  $copy_net setSigType CLOCK
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $copy_net }
  }
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign $sink distance iterm sink_x sink_y
    $iterm disconnect
    $iterm connect $copy_net
    incr sum_x $sink_x
    incr sum_y $sink_y
  }
  $copy setLocation [expr {($x + $sum_x / [llength $far]) / 2}] [expr {($y + $sum_y / [llength $far]) / 2}]
  $copy setPlacementStatus PLACED
  utl::info FLW 784 "[$inst getName]: [llength $far] of [llength $sinks] sinks on [$copy getName]"
  incr index
}
if {$lecc_routed} {
  utl::info FLW 785 "[llength $over] clock drivers over $::env(LECC_CLOCK_SLEW_TARGET) ps on the routed parasitics copied"
  return
}
estimate_parasitics -placement
set left 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[lecc_worst_sink_slew $net] > $::env(LECC_CLOCK_SLEW_TARGET)} { incr left }
  }
}
utl::info FLW 785 "[llength $over] clock drivers over $::env(LECC_CLOCK_SLEW_TARGET) ps copied, $left still over"
