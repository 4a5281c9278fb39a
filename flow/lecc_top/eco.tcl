# Last repair on the routed top: hold at the fast corner and then slew, with the routed parasitics, the
# cells of highest power moved beside their rails' vias, then an incremental route. It writes 6_1_fill.odb
# again, from which the flow's final report and GDS are made.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
# the final report's renames, under which its SPEF names the nets
source $::env(PRE_FINAL_REPORT_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl

# the flow's own extraction of the routed wiring, one set of rules for both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# The constraints are read from their source, not from the copy written at the tree, so that each port
# budget counts from the register nearest the routed tree's mean arrival, as sign-off's does. The copy's
# reference registers, chosen on the placed tree, left 6 dfi_rd_valid pins 8.3 ps short of hold at sign-off
# after the repair of route 4.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# Each round repairs on the global route's parasitics. Without them the resizer fell back to wire-load
# models (EST-0027), and route 6's first repair put 74 buffers on long nets that left 54 pins at up to
# 475.5 ps of slew at sign-off.

# repair, with the hold delay cells that the platform bars
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
remove_fillers

# Clock slew on the routed parasitics, with the slew copies of the clock-tree stage (the partition's
# clock_slew.tcl, at the same slow-corner target). Route 6 left 93.4 ps at the typical corner at
# u_rst.u_sync_ctl.q/CLK, 42 um from its leaf buffer, on a leaf net under the target at the placement
# estimate of the tree stage. Only the tree builder's buffers are copied, never the designed trunks.
# The drivers are found here, on the routed parasitics, and copied in a round of their own after the
# repairs, which leave the clock nets as they are. Copied in or ahead of a repair's round, the estimate of
# the parasitics stopped (EST-0005 ahead of it, EST-0104 after it), and a repair in the round after theirs
# stopped with RSZ-0074 (net _09231_ routed to 1 of its 10 pins).
set ::lecc_clock_slew_routed 1
set ::lecc_clock_slew_find_only 1
source $::env(PROJECT_DIR)/flow/lecc_chan/clock_slew.tcl
unset ::lecc_clock_slew_find_only

# Slew on the routed parasitics. The global route's estimate under-reads some routed nets: route 6's second
# repair read its 11 slew misses of the detailed route (up to 371 ps at _13206_/Y) as within the target and
# left them. Each net with a pin over the repair's target here gets a buffer beside its driver in the
# first round, which then drives only that buffer. A net driven by a partition's output gets the buffer at
# that pin, just outside the partition: in the release 1.5 design's development run, two scan outputs of
# u_chan2 drove the wire to their port buffers from the pin, and sign-off read 336 and 360 ps of slew at
# those buffers. Nets driven by a port, and nets that drive a port, are listed only.
set slew_target [expr {$::env(LECC_SLEW_LIMIT) * (1 - $::env(SLEW_MARGIN) / 100.0)}]
set slow_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  if {$worst <= $slew_target} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::warn FLW 796 "[$net getName]: [format %.1f $worst] ps, driven by a port, left as it is"
    continue
  }
  if {[[[$driver getInst] getMaster] isBlock]} {
    set box [$driver getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set location [[$driver getInst] getLocation]
  }
  lappend slow_nets [list [$net getName] [[$driver getInst] getName] $worst $location]
}
utl::info FLW 797 "[llength $slow_nets] nets over [format %.1f $slew_target] ps of slew on the routed parasitics"

global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set mended 0
foreach entry $slow_nets {
  lassign $entry name driver_name worst location
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL" || [[[$net getFirstOutput] getInst] getName] ne $driver_name} {
    utl::info FLW 798 "$name: changed by the repair, left to it"
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  if {![llength $loads] || [llength [$net getBTerms]]} {
    utl::warn FLW 799 "$name: drives a port or no cell, left as it is"
    continue
  }
  lassign $location x y
  insert_buffer -buffer_cell $::env(LECC_ECO_SLEW_BUFFER) -load_pins [get_pins $loads] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slew_mend_$mended -net_name slew_mend_net_$mended
  utl::info FLW 789 "$name: [format %.1f $worst] ps, a buffer beside its driver $driver_name"
  incr mended
}
repair_timing -hold -hold_margin $::env(LECC_ECO_HOLD_MARGIN) -skip_pin_swap

# The hold repair leaves a few endpoints short (RSZ-0064; route 5: 16 endpoints, down to -0.4 ps at
# u_chan0/dfi_rd_valid, with none repaired). Each one under the margin with 100 ps of setup room gets a
# delay cell ahead of its pin. The partitions' dfi_rd_valid pins have about 30 ps between their setup (to
# clk_ctl, through the channel gate's enable) and their hold (to clk_dfi), too little for a cell more, so
# a buffer that drives one of them within 3 ps of hold, with 20 ps of setup room, takes the next slower
# threshold voltage of its size (about 10 ps at the slow corner).
set short {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(LECC_ECO_HOLD_MARGIN)] {
  lappend short [get_full_name [get_property $path endpoint]]
}
set mended 0
foreach name $short {
  if {[string first / $name] < 0} {
    utl::warn FLW 792 "$name: a port short of hold, left to the report"
    continue
  }
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup >= 100} {
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_SL -load_pins $pin -buffer_name hold_mend_$mended \
      -net_name hold_mend_net_$mended
    utl::info FLW 793 "$name: hold [format %.1f $hold] ps, setup [format %.1f $setup] ps, a delay cell ahead of it"
    incr mended
    continue
  }
  set driver [[[[ord::get_db_block] findITerm $name] getNet] getFirstOutput]
  set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
  set slower [string map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} $master]
  if {$hold < 3 && $setup > 20 && [string match BUF* $master] && $slower ne $master} {
    replace_cell [[$driver getInst] getName] $slower
    utl::info FLW 794 "$name: hold [format %.1f $hold] ps, setup [format %.1f $setup] ps, its driver $master to $slower"
    incr mended
    continue
  }
  utl::warn FLW 791 "$name: hold [format %.1f $hold] ps, setup [format %.1f $setup] ps, left as it is"
}
utl::info FLW 790 "$mended hold endpoints mended"
report_worst_slack -min
detailed_placement
global_route -end_incremental -allow_congestion

# Setup in a round of its own: route 5 lost 15 ps of setup from global to detailed routing (-8.7 ps at
# u_regs.log_lost_q).
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
global_route -end_incremental -allow_congestion

# Slew once more, in a round of its own. The hold repair's delay cells on long nets broke the slew limit at
# 62 pins (up to 482 ps) in route 4, and repair_design in the hold repair's round stopped with RSZ-0074 (a
# net's global route reaching 1 of its 10 pins).
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

# the clock drivers' copies, legalized with every other cell held
global_route -start_incremental
set before [lmap inst [[ord::get_db_block] getInsts] { list $inst [$inst getPlacementStatus] }]
source $::env(PROJECT_DIR)/flow/lecc_chan/clock_slew.tcl
foreach entry $before {
  lassign $entry inst status
  if {$status ne "NONE" && $status ne "UNPLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach entry $before {
  lassign $entry inst status
  if {$status ne "NONE" && $status ne "UNPLACED"} { $inst setPlacementStatus $status }
}
check_placement -verbose
global_route -end_incremental -allow_congestion

# The cells of highest power, each within reach of a via of both its rails (ir_moves.tcl), after the last
# round: a repair that follows the moves builds its trees from the incremental global route, which can
# reach only some pins of a net at a moved cell (RSZ-0074).
global_route -start_incremental
source $::env(TOP_FLOW_DIR)/ir_moves.tcl
lecc_ir_moves ir_moves
check_placement -verbose
global_route -end_incremental -allow_congestion

source $::env(PROJECT_DIR)/flow/eco_route.tcl
lecc_eco_route
