global block cell trunk_nets trunk_buffers fixed span
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set cell [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
if {$cell eq "NULL"} { utl::error FLW 750 "no cell $::env(CLOCK_TRUNK_CELL)" }
set span [expr {int($::env(CLOCK_TRUNK_SPAN) * $dbu)}]

# Trunk nets take double spacing on M6 and M7, and neither the tree builder nor repair may buffer or
# resize them. Double width broke M6.W.3 where a trunk turned on M6 (route 4: two vertical M6 jogs of
# twice the minimum width).
if {[$tech findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -spacing {M6:M7 *2}
}
set trunk_nets {}
set trunk_buffers {}

proc lecc_pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# the first free site at or next to x in a row, clear of the fixed cells, the macros' halos and the trunk
proc lecc_free_x {row x width} {
  global fixed
  set site [[$row getSite] getWidth]
  set box [$row getBBox]
  set near {}
  foreach other $fixed {
    lassign $other left bottom right top
    if {$bottom < [$box yMax] && [$box yMin] < $top} { lappend near $other }
  }
  set start [expr {[$box xMin] + int(round(double($x - $width / 2 - [$box xMin]) / $site)) * $site}]
  for {set step 0} {$step < 1000} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
      set free 1
      foreach other $near {
        lassign $other left bottom right top
        if {$left < $candidate + $width && $candidate < $right} {
          set free 0
          break
        }
      }
      if {$free} { return $candidate }
    }
  }
  utl::error FLW 751 "no free site near x [ord::dbu_to_microns $x] um in row [$row getName]"
}

# the row segment at a height that spans x
proc lecc_row {y x} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x <= [$box xMax]} { return $row }
  }
  utl::error FLW 757 "no row at y [ord::dbu_to_microns $y] um spans x [ord::dbu_to_microns $x] um"
}

# the row segment that spans x nearest a height
proc lecc_row_near {y x} {
  global block
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x || $x > [$box xMax]} continue
    if {$best eq "" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} { set best $row }
  }
  return [[$best getBBox] yMin]
}

proc lecc_place_buffer {name y x master} {
  global block trunk_buffers fixed
  set row [lecc_row $y $x]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation [lecc_free_x $row $x [$master getWidth]] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend trunk_buffers $inst
  return $inst
}

proc lecc_new_net {name} {
  global block trunk_nets
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  lappend trunk_nets $net
  return $net
}

proc lecc_buffer {name y x loads master} {
  set buffer [lecc_place_buffer $name $y $x $master]
  set net [lecc_new_net $name]
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $buffer
}

# the load that a branch point at x drives for a child at child_x: a repeater midway, in the trunk's
# second row, where the child stands more than the span away
proc lecc_arm {name rows x child child_x} {
  global span cell
  if {abs($child_x - $x) <= $span} { return $child }
  set repeater [lecc_buffer $name [lindex $rows 1] [expr {($x + $child_x) / 2}] [list $child] $cell]
  return [$repeater findITerm A]
}

# A branch of the trunk for pins sorted from west to east. Its buffer stands midway between the branch
# points of its two halves, and a single pin gets a buffer straight over it, so every pin sees the same
# wire and the same stages. The partition pins (18 fF each) gave 67 ps of slew when a buffer between two
# of them drove both.
proc lecc_branch {prefix level index pins rows} {
  global cell
  set name ${prefix}_trunk_${level}_$index
  if {[llength $pins] == 1} {
    set x [lecc_pin_x [lindex $pins 0]]
    return [list [lecc_buffer $name [lindex $rows 0] $x $pins $cell] $x]
  }
  set half [expr {[llength $pins] / 2}]
  set west [lecc_branch $prefix [expr {$level + 1}] [expr {2 * $index}] [lrange $pins 0 $half-1] $rows]
  set east [lecc_branch $prefix [expr {$level + 1}] [expr {2 * $index + 1}] [lrange $pins $half end] $rows]
  set x [expr {([lindex $west 1] + [lindex $east 1]) / 2}]
  set loads [list \
    [lecc_arm ${name}_west $rows $x [[lindex $west 0] findITerm A] [lindex $west 1]] \
    [lecc_arm ${name}_east $rows $x [[lindex $east 0] findITerm A] [lindex $east 1]]]
  return [list [lecc_buffer $name [lindex $rows 0] $x $loads $cell] $x]
}

# the inverters between a pin and the net of a gate's output, should the trunk cell be an inverter
proc lecc_inversions {pin root} {
  set count 0
  set net [$pin getNet]
  while {$net ne $root} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { utl::error FLW 758 "[[$pin getInst] getName]: no path back to [$root getName]" }
    set inst [$driver getInst]
    if {[string match INV* [[$inst getMaster] getName]]} { incr count }
    set net [[$inst findITerm A] getNet]
  }
  return $count
}

# the band's lowest rows over the partitions' clock pins. Each trunk takes one for its branch points and
# one for its repeaters, and the top sinks' buffers stand above them.
set band_foot 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk_dfi] ne "NULL"} {
    set band_foot [expr {max($band_foot, [[$inst getBBox] yMax] + [[$inst getHalo] yMax])}]
  }
}
set rows {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y >= $band_foot} { lappend rows $y }
}
set rows [lsort -integer -unique $rows]

# fixed cells with their halos, which the trunk's buffers keep clear of
set fixed {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend fixed [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}

# divider gates: the clock gates that the root clock reaches straight from the mux
set port_net [[$block findBTerm clk_dfi] getNet]
set port_loads [$port_net getITerms]
if {[llength $port_loads] != 1} { utl::error FLW 752 "clk_dfi drives [llength $port_loads] pins, not the clock mux alone" }
set mux_input [lindex $port_loads 0]
set mux [$mux_input getInst]
set gates {}
foreach load [[[$mux findITerm Y] getNet] getITerms] {
  if {[string match ICG* [[[$load getInst] getMaster] getName]]} { lappend gates [$load getInst] }
}
if {[llength $gates] != 3} { utl::error FLW 753 "[llength $gates] divider gates behind the clock mux, not 3" }

# The mux joins the gates at the root, and so does every other cell that it clocks. Left to the placer it
# stood 5 um above the gates, and with a scan lock-up latch 24 um away on its output it drove 73 ps of
# slew into them.
set gate_box [[lindex $gates 0] getBBox]
set root_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
set row [lecc_row [$gate_box yMin] $root_x]
$mux setOrient [$row getOrient]
$mux setLocation [lecc_free_x $row $root_x [[$mux getMaster] getWidth]] [$gate_box yMin]
$mux setPlacementStatus FIRM
set box [$mux getBBox]
lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set row [lecc_row [lecc_row_near [expr {[$gate_box yMin] + 3 * [[$row getSite] getHeight]}] $root_x] $root_x]
foreach load [[[$mux findITerm Y] getNet] getITerms] {
  set inst [$load getInst]
  if {![$load isInputSignal] || [$inst isFixed]} continue
  $inst setOrient [$row getOrient]
  $inst setLocation [lecc_free_x $row $root_x [[$inst getMaster] getWidth]] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  utl::info FLW 763 "[$inst getName] on the root clock moved to the root"
}

# clk_dfi pin to the root: repeaters at most a span apart up the channel, the first a span from the pin
set pin_box [[$block findBTerm clk_dfi] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set repeaters [expr {int(ceil(double([$gate_box yMin] - $pin_y) / $span)) - 1}]
set load $mux_input
for {set index $repeaters} {$index >= 1} {incr index -1} {
  set y [lecc_row_near [expr {$pin_y + ([$gate_box yMin] - $pin_y) * $index / ($repeaters + 1)}] $pin_x]
  set load [[lecc_buffer clk_dfi_input_$index $y $pin_x [list $load] $cell] findITerm A]
}
if {[$load getNet] eq "NULL"} { $load connect $port_net }
lappend trunk_nets $port_net
if {[lecc_inversions $mux_input $port_net] % 2} {
  utl::error FLW 764 "the clock mux gets an inverted clk_dfi: the pin needs an even number of inverting repeaters"
}

set sink_nets {}
set trunk_index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set root [[$gate findITerm GCLK] getNet]
  set prefix [regsub {_root$} [$root getName] {}]
  set pins {}
  set sinks {}
  foreach load [$root getITerms] {
    if {![$load isInputSignal]} continue
    if {[[[$load getInst] getMaster] isBlock] && [[$load getInst] findITerm clk_dfi] ne "NULL"} {
      lappend pins $load
    } else {
      lappend sinks $load
    }
  }
  lappend trunk_nets $root
  set gate_box [$gate getBBox]
  set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]

  # one buffer for the top's own sinks, whose tree the builder makes
  set sink_buffer [lecc_place_buffer ${prefix}_top_sinks [lindex $rows [expr {3 + $trunk_index}]] $gate_x $cell]
  set sink_net [odb::dbNet_create $block ${prefix}_top_sinks]
  $sink_net setSigType CLOCK
  [$sink_buffer findITerm A] connect $root
  [$sink_buffer findITerm Y] connect $sink_net
  foreach load $sinks {
    $load disconnect
    $load connect $sink_net
  }
  lappend sink_nets [$sink_net getName]

  # the trunk to the partitions' clock pins, in the clock's own row
  if {[llength $pins] == 0} {
    utl::info FLW 754 "[$root getName]: no partition clock pin, [llength $sinks] top sinks"
    continue
  }
  if {[llength $pins] & ([llength $pins] - 1)} { utl::error FLW 755 "[$root getName]: [llength $pins] partition pins, not a power of two" }
  set pins [lsort -command {apply {{a b} {expr {[lecc_pin_x $a] - [lecc_pin_x $b]}}}} $pins]
  set count [llength $trunk_buffers]
  set first [lecc_branch $prefix 0 0 $pins [list [lindex $rows $trunk_index] [lindex $rows [expr {$trunk_index + 2}]]]]
  [[lindex $first 0] findITerm A] connect $root
  foreach pin $pins {
    if {[lecc_inversions $pin $root] % 2} {
      utl::error FLW 759 "[[$pin getInst] getName]/[[$pin getMTerm] getName] gets an inverted clock: the trunk needs an even number of inverting stages"
    }
  }
  utl::info FLW 756 "[$root getName]: trunk of [expr {[llength $trunk_buffers] - $count}] cells to [llength $pins] partition pins, [llength $sinks] top sinks"
  incr trunk_index
}

# the grid's global_connect ran before these cells existed, and skips them once they are dont_touch
global_connect
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}
foreach inst $trunk_buffers {
  if {![string match *_top_sinks [$inst getName]]} { $inst setDoNotTouch 1 }
}
set ::clock_sink_nets $sink_nets
