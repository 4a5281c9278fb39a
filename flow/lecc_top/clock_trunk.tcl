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

# a buffer for top sinks, driven from a clock net, whose tree the builder makes; returns its net's name
proc lecc_sink_tree {name row x driver loads} {
  global block cell
  set buffer [lecc_place_buffer $name $row $x $cell]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $name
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

# the partitions by channel number
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst findITerm clk_dfi] eq "NULL"} continue
  if {![regexp {^u_chan([0-9]+)$} [$inst getName] -> channel]} { utl::error FLW 765 "partition [$inst getName] is not named u_chanN" }
  dict set partitions $channel $inst
}
if {[dict size $partitions] & ([dict size $partitions] - 1)} { utl::error FLW 755 "[dict size $partitions] partitions, not a power of two" }

# each channel's stretch of the band, from midway across the channel west of its partition
set regions {}
set east_edge ""
foreach channel [lsort -integer [dict keys $partitions]] {
  set box [[dict get $partitions $channel] getBBox]
  set start [expr {$east_edge eq "" ? [$box xMin] : ($east_edge + [$box xMin]) / 2}]
  lappend regions [list $channel $start]
  set east_edge [$box xMax]
}

set sink_nets {}
set trunk_index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set root [[$gate findITerm GCLK] getNet]
  set prefix [regsub {_root$} [$root getName] {}]
  set sinks {}
  foreach load [$root getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} { lappend sinks $load }
  }
  lappend trunk_nets $root

  # Every top sink hangs on a sink buffer of the channel whose stretch of the band it stands in, beside
  # the trunk's leaf over that partition: on the leaf's net for clk_dfi and clk_ctl, next to the partition
  # pin, and at the end of a trunk of its own for clk_reg, which the partitions do not take. In route 4 one
  # builder tree from each gate served the whole band, and single registers stood up to 73.8 ps from the
  # partitions' mean register arrival at the slow corner; by name, the retry units' clk_reg registers stood
  # by the register block, up to 120 um from their partitions.
  set channel_sinks {}
  foreach load $sinks {
    lassign [[$load getInst] getLocation] x y
    set channel [lindex $regions 0 0]
    foreach region $regions {
      if {$x >= [lindex $region 1]} { set channel [lindex $region 0] }
    }
    dict lappend channel_sinks $channel $load
  }
  set sink_row [lindex $rows [expr {2 * [llength $gates] + $trunk_index}]]
  set leaves {}
  foreach channel [lsort -integer [dict keys $partitions]] {
    set partition [dict get $partitions $channel]
    set pin [$partition findITerm $prefix]
    if {$pin ne "NULL" && [$pin getNet] ne $root} {
      utl::error FLW 768 "[$partition getName]/$prefix is not on [$root getName]"
    }
    if {$pin ne "NULL"} { lappend leaves $pin }
    if {![dict exists $channel_sinks $channel]} {
      utl::info FLW 766 "[$root getName]: no top sinks over [$partition getName]"
      continue
    }
    set over [expr {$pin ne "NULL" ? $pin : [$partition findITerm clk_dfi]}]
    set name [lecc_sink_tree ${prefix}_[$partition getName]_sinks $sink_row [lecc_pin_x $over] $root \
      [dict get $channel_sinks $channel]]
    lappend sink_nets $name
    if {$pin eq "NULL"} { lappend leaves [[$block findInst $name] findITerm A] }
  }

  # the trunk to the partition pins or the sink buffers, in the clock's own rows
  set count [llength $trunk_buffers]
  set leaves [lsort -command {apply {{a b} {expr {[lecc_pin_x $a] - [lecc_pin_x $b]}}}} $leaves]
  set first [lecc_branch $prefix 0 0 $leaves [list [lindex $rows $trunk_index] [lindex $rows [expr {[llength $gates] + $trunk_index}]]]]
  [[lindex $first 0] findITerm A] connect $root
  # the sink buffers of a clock that the partitions take join their partition pin's leaf net
  foreach leaf $leaves {
    if {![[[$leaf getInst] getMaster] isBlock]} continue
    set channel [string range [[$leaf getInst] getName] 6 end]
    set buffer [$block findInst ${prefix}_u_chan${channel}_sinks]
    if {$buffer eq "NULL"} continue
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$leaf getNet]
  }
  foreach leaf $leaves {
    if {[lecc_inversions $leaf $root] % 2} {
      utl::error FLW 759 "[[$leaf getInst] getName]/[[$leaf getMTerm] getName] gets an inverted clock: the trunk needs an even number of inverting stages"
    }
  }
  utl::info FLW 756 "[$root getName]: trunk of [expr {[llength $trunk_buffers] - $count}] cells to [llength $leaves] partition pins or sink buffers, [llength $sinks] top sinks"
  incr trunk_index
}

# the grid's global_connect ran before these cells existed, and skips them once they are dont_touch
global_connect
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}
foreach inst $trunk_buffers {
  if {![string match *_sinks [$inst getName]]} { $inst setDoNotTouch 1 }
}
set ::clock_sink_nets $sink_nets
