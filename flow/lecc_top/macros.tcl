source $::env(TOP_FLOW_DIR)/outline.tcl

# partitions on the port buffer strip, west to east in channel order. Rows run on right under a partition
# (no halo below it), so that each PHY port buffer stands straight under its pin.
set partition_names [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lecc_chan"} continue
  set index [partition_index [$inst getName]]
  dict set partition_names $index [$inst getName]
  place_macro -macro_name [$inst getName] -location [list [partition_x $index] $strip_uy] -orientation R0
  set halo [expr {int(round($::env(MACRO_ROWS_HALO_X) * $dbu))}]
  odb::dbBox_create $inst $halo 0 $halo [expr {int(round($::env(MACRO_ROWS_HALO_Y) * $dbu))}]
}
if {[dict size $partition_names] != $partitions} { utl::error FLW 703 "[dict size $partition_names] partitions found" }

# each SRAM belongs to the partition that its read data reaches, and its rank is the lowest bit it feeds
proc reached_partition_pin {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "lecc_chan"} {
      return [list [$inst getName] [[$iterm getMTerm] getName]]
    }
    if {$depth == 0 || [[$inst getMaster] isBlock]} continue
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set found [reached_partition_pin [$output getNet] [expr {$depth - 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
  set term [$inst findITerm "rdata_out\[0\]"]
  set found [reached_partition_pin [$term getNet] 3]
  if {$found eq ""} {
    utl::error FLW 700 "[$inst getName]: its read data reaches no partition"
  }
  lassign $found partition pin
  regexp {\[(\d+)\]} $pin -> bit
  dict lappend groups [partition_index $partition] [list $bit $inst]
}

# upright SRAMs over their partition, pins facing a logic column. The partition's retry pins carry data
# bits 0 to 63 on its west half and 64 to 127 on its east half, so from west to east the group reads: the
# SRAM of bits 0 to 63 (MY), the west column, the sideband and address SRAM (R0), the east column, and the
# SRAM of bits 64 to 127 (R0), each column under the pins that it serves
# the hook runs inside a procedure: what on_strap_phase and strap_gaps read is global
global sram_width sram_halo_x site strap_origin strap_pitch pair_width
set sram_width $::env(SRAM_WIDTH)
set sram_height $::env(SRAM_HEIGHT)
set column [expr {($partition_width - 3 * $sram_width) / 2}]

# the SRAMs hang under the rows of the controller port buffers, which keep a halo above them, and leave
# the rest of the band under them for the retry buses. Their M4 pins stay on the M2 and M4 tracks.
set sram_top [expr {$band_uy - $::env(CTL_BUFFER_ROWS_HEIGHT) - $::env(MACRO_ROWS_HALO_Y)}]
set sram_y [expr {floor(($sram_top - $sram_height) / 0.144 + 1e-9) * 0.144}]

# Each SRAM's x is moved, by at most half a strap pitch, onto the phase of the M5 straps (pdn.tcl) at which
# the band's row segments on both sides of it end just past a whole VSS and VDD strap pair, so that each
# segment end has an M2-M3 via of both rails close by (checked by rail_ends.tcl after the grid). Where a
# halo left a strap over the segment's last few sites only, no via was made and the end hung 5.4 um from
# the next one. The rows keep SRAM_ROWS_HALO_X from an SRAM's sides, whose sum with the SRAM's width
# leaves room for such a phase; with 1.08 um there is none.
set sram_halo_x $::env(SRAM_ROWS_HALO_X)
set site 0.054
set strap_origin [expr {$core_lx + $::env(TOP_M5_OFFSET)}]
set strap_pitch $::env(TOP_M5_PITCH)
set pair_width [expr {2 * $::env(TOP_M5_WIDTH) + $::env(TOP_M5_SPACING)}]
# west gap: from the segment's east end, at the SRAM's west halo, back to the last whole pair before it;
# east gap: from the segment's west end, at the SRAM's east halo, on to the first whole pair after it
proc strap_gaps {sram_x} {
  global sram_halo_x site strap_origin strap_pitch pair_width sram_width core_lx
  set west_end [expr {$core_lx + floor(($sram_x - $sram_halo_x - $core_lx) / $site + 1e-6) * $site}]
  set east_end [expr {$core_lx + ceil(($sram_x + $sram_width + $sram_halo_x - $core_lx) / $site - 1e-6) * $site}]
  set pair [expr {floor(($west_end - $pair_width - $strap_origin) / $strap_pitch + 1e-6)}]
  set west_gap [expr {$west_end - ($strap_origin + $pair * $strap_pitch + $pair_width)}]
  set pair [expr {ceil(($east_end - $strap_origin) / $strap_pitch - 1e-6)}]
  set east_gap [expr {$strap_origin + $pair * $strap_pitch - $east_end}]
  return [list $west_gap $east_gap]
}
proc on_strap_phase {sram_x} {
  global site strap_pitch
  set steps [expr {int(round($strap_pitch / $site))}]
  set best ""
  for {set step [expr {-$steps / 2}]} {$step < $steps - $steps / 2} {incr step} {
    set x [expr {$sram_x + $step * $site}]
    lassign [strap_gaps $x] west_gap east_gap
    if {min($west_gap, $east_gap) < $site - 1e-6} continue
    set cost [list [expr {max($west_gap, $east_gap)}] [expr {abs($step)}]]
    if {$best eq "" || [lindex $cost 0] < [lindex $best 0] - 1e-6 ||
        (abs([lindex $cost 0] - [lindex $best 0]) < 1e-6 && [lindex $cost 1] < [lindex $best 1])} {
      set best [list {*}$cost $x]
    }
  }
  if {$best eq ""} {
    utl::error FLW 704 "no SRAM position within half a strap pitch of $sram_x leaves a whole strap pair at both row ends"
  }
  return [lindex $best 2]
}

for {set index 0} {$index < $partitions} {incr index} {
  if {![dict exists $groups $index] || [llength [dict get $groups $index]] != 3} {
    utl::error FLW 701 "[dict get $partition_names $index] has no group of three SRAMs"
  }
  set x [partition_x $index]
  set slots [list \
    [list $x MY] \
    [list [expr {$x + $partition_width - $sram_width}] R0] \
    [list [expr {$x + $sram_width + $column}] R0]]
  foreach member [lsort -integer -index 0 [dict get $groups $index]] slot $slots {
    lassign $slot sram_x orientation
    set sram_x [on_strap_phase [expr {round($sram_x / $site) * $site}]]
    set sram [lindex $member 1]
    place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation $orientation
    # (names of the macro placement script's own variables, such as halo_x, are not reused here)
    set sram_halo_dbu_x [expr {int(round($sram_halo_x * $dbu))}]
    set sram_halo_dbu_y [expr {int(round($::env(MACRO_ROWS_HALO_Y) * $dbu))}]
    odb::dbBox_create $sram $sram_halo_dbu_x $sram_halo_dbu_y $sram_halo_dbu_x $sram_halo_dbu_y
    lassign [strap_gaps $sram_x] west_gap east_gap
    puts [format "SRAM %s at x %.3f: whole strap pairs %.3f um inside the west row ends, %.3f um inside the east" \
      [$sram getName] $sram_x $west_gap $east_gap]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
