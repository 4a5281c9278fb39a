# Slew on the final detailed route, at both levels, after the repair on the routed database.
#
# That repair measures slew on the parasitics of the route before it and then routes every signal net
# again. In the release 1.1 run one net of the top (u_retry0.count_word[18] QN, an SDFHx1 in LVT driving
# 80 um) read under the repair's 256 ps target there and came out at 328.0 ps on the new route, over the
# 320 ps limit. This stage reads the final report's extraction of the new route, and gives the driver of
# each net over the target a faster threshold voltage of the same cell (L to SL, R to L). The flavours share
# one layout and one set of pins, so the wiring stays as routed and no new route is needed. A swap that
# takes the hold slack through the driver under LECC_SLEW_VT_HOLD_GUARD (and under what it was) is undone.
# Nets driven by a port or a partition, and drivers with no faster flavour, are listed and left.
# It writes 6_1_fill.odb again, from which the flow's final report and GDS are made.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source_env_var_if_exists PRE_FINAL_REPORT_TCL
source $::env(PLATFORM_DIR)/setRC.tcl

# The final report's extraction of the new route, one set of rules for both corners. It is made by the
# flow's final report (do-6_report) ahead of this stage and not here: extract_parasitics drops the
# detailed router's patches from the database, and a database written after it failed sign-off's routing,
# DRC and LVS checks (270 M2 corner-spacing and 6,001 M2 minimum-area misses in the partition of the
# release 1.2 run's first pass).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LECC_SLEW_SDC)
report_worst_slack -max
report_worst_slack -min

set target [expr {$::env(LECC_SLEW_LIMIT) * (1 - $::env(LECC_ROUTED_SLEW_MARGIN) / 100.0)}]
set guard $::env(LECC_SLEW_VT_HOLD_GUARD)
set block [ord::get_db_block]
set flavours {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}

# The worst slew at a standard cell's pin, which carries the library's limit. A partition's view gives its
# pins no limit, and an SRAM's pins have their own (left to the repair before the route and to sign-off).
proc lecc_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc lecc_slow_nets {target} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set worst [lecc_net_slew $net]
    if {$worst > $target} { lappend slow [list $net $worst] }
  }
  return $slow
}

set slow [lecc_slow_nets $target]
utl::info FLW 740 "[llength $slow] nets over [format %.1f $target] ps of slew on the extracted route"
set swapped 0
# up to two flavours faster for each driver
for {set round 0} {$round < 2 && [llength $slow]} {incr round} {
  foreach entry $slow {
    lassign $entry net worst
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      utl::warn FLW 741 "[$net getName]: [format %.1f $worst] ps, driven by a port or a partition, left as it is"
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set faster [string map $flavours $master]
    if {$faster eq $master || [get_lib_cells -quiet $faster] eq ""} {
      utl::warn FLW 742 "[$net getName]: [format %.1f $worst] ps, its driver $name ($master) has no faster flavour"
      continue
    }
    set out [get_pins "$name/[[$driver getMTerm] getName]"]
    set hold_before [get_property $out slack_min]
    replace_cell $name $faster
    set hold_after [get_property $out slack_min]
    set slew_after [lecc_net_slew $net]
    if {$hold_after < $guard && $hold_after < $hold_before} {
      replace_cell $name $master
      utl::warn FLW 743 "[$net getName]: [format %.1f $worst] ps; $name to $faster would leave hold at\
        [format %.1f $hold_after] ps (was [format %.1f $hold_before]), left as $master"
      continue
    }
    utl::info FLW 744 "[$net getName]: [format %.1f $worst] ps, $name $master to $faster:\
      [format %.1f $slew_after] ps, hold through it [format %.1f $hold_before] to [format %.1f $hold_after] ps"
    incr swapped
  }
  set slow [lecc_slow_nets $target]
}
foreach entry $slow {
  lassign $entry net worst
  utl::warn FLW 745 "[$net getName]: [format %.1f $worst] ps of slew, over [format %.1f $target] ps after the swaps"
}
utl::info FLW 746 "$swapped drivers swapped to a faster flavour, [llength $slow] nets left over the target"
# the paths themselves: after replace_cell, report_worst_slack read -974 ps where the worst path was -2.5
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
report_check_types -max_slew -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
