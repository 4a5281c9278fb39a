# Only the endpoints that the timing sessions of LECC_ECO_STAGE found under 0 ps are repaired, and every
# cell that was there stays in place. It writes 6_1_fill.odb, from which the flow's final report and GDS
# are made.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PRE_FINAL_REPORT_TCL)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The functional constraints with the test pins free, as in the flow's repairs, so that the shift paths
# are timed here too. With both corners loaded a divided clock gets the slow corner's latency at the fast
# one too, so the misses, their sizes and the setup room come from the single-corner sessions, and only
# the change that an edit makes is read here.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# misses of the timing stage before this repair
set block [ord::get_db_block]
set margin $::env(LECC_ECO_HOLD_MARGIN)
set guard $::env(LECC_ECO_SETUP_GUARD)
array set need {}
array set late {}
set slew_pins {}
set file [open $::env(REPORTS_DIR)/eco_misses.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] != 6 || [lindex $line 0] ne $::env(LECC_ECO_STAGE)} continue
  lassign $line stage check corner mode endpoint slack
  if {$check eq "slew"} {
    lappend slew_pins $endpoint
  } elseif {$check eq "hold"} {
    set key [list $endpoint $corner]
    set short [expr {$margin - $slack}]
    if {![info exists need($key)] || $short > $need($key)} { set need($key) $short }
  } else {
    set late($endpoint) 1
  }
}
close $file
array set room {}
set file [open $::env(REPORTS_DIR)/eco_setup.txt]
foreach line [split [read $file] "\n"] {
  if {[llength $line] != 4 || [lindex $line 0] ne $::env(LECC_ECO_STAGE)} continue
  lassign $line stage mode endpoint slack
  if {![info exists room($endpoint)] || $slack < $room($endpoint)} { set room($endpoint) $slack }
}
close $file
set hold_endpoints [lsort -unique [lmap key [array names need] { lindex $key 0 }]]
set slew_pins [lsort -unique $slew_pins]
utl::info FLW 830 "[llength $hold_endpoints] hold and [array size late] setup endpoints and [llength $slew_pins]\
  pins over their slew limit to repair"

proc lecc_endpoint {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} { return $pin }
  return [get_ports -quiet $name]
}

# an endpoint has a path in each clock's group
proc lecc_worst_path {object side corner} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner -to $object] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

proc lecc_slack {object side corner} {
  set path [lecc_worst_path $object $side $corner]
  return [expr {$path eq "" ? "" : [get_property $path slack]}]
}

unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
set before {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    lappend before $inst [$inst getPlacementStatus]
  }
}

# Slew: a buffer at the driver of each net with a pin over its limit. A partition's output buffer stands
# by its logic, up to 140 um from the pin, so the top's wire from the pin to its loads comes on top of the
# partition's own.
set slew_nets [dict create]
foreach name $slew_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::warn FLW 846 "$name: no such pin, left as it is"
    continue
  }
  set net [get_nets -of_objects $pin]
  dict set slew_nets [get_full_name $net] $net
}
set slew_buffers 0
dict for {name net} $slew_nets {
  set driver [[sta::sta_to_db_net $net] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::warn FLW 847 "$name: no driver, left as it is"
    continue
  }
  lassign [$driver getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set cell [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -location $location \
    -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers]
  utl::info FLW 848 "$name: [get_full_name $cell] after [[$driver getInst] getName]/[[$driver getMTerm] getName]"
  incr slew_buffers
}
utl::info FLW 849 "$slew_buffers buffers for [llength $slew_pins] pins over their slew limit"

# Hold: delay cells in series ahead of the endpoint (after the driver of an output port), each taken up
# the ladder before the next is added, until the gain at each corner covers what it was short of the
# margin. A step that leaves the endpoint's setup room at the slow corner under LECC_ECO_SETUP_GUARD is
# undone, and the endpoint is left.
set ladder {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set count 0
set added 0
set left {}
foreach name $hold_endpoints {
  set object [lecc_endpoint $name]
  if {$object eq ""} {
    utl::warn FLW 831 "$name: no such pin or port, left as it is"
    lappend left $name
    continue
  }
  set is_port [expr {[get_ports -quiet $name] ne ""}]
  if {$is_port} {
    set net [[$block findBTerm $name] getNet]
    if {[llength [$net getITerms]] != 1} {
      utl::warn FLW 832 "$name: a port on a net with other loads, left as it is"
      lappend left $name
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
  } else {
    lassign [[sta::sta_to_db_pin $object] getAvgXY] found x y
  }
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach corner $::env(CORNERS) {
    set start($corner) [lecc_slack $object min $corner]
  }
  set setup_start [lecc_slack $object max slow]
  set setup_room [expr {[info exists room($name)] ? $room($name) : $::env(LECC_ECO_SETUP_ROOM)}]
  set cells {}
  set step 0
  while 1 {
    set short 0
    foreach corner $::env(CORNERS) {
      if {![info exists need([list $name $corner])] || $start($corner) eq ""} continue
      set gain [expr {[lecc_slack $object min $corner] - $start($corner)}]
      if {$gain < $need([list $name $corner])} { set short 1 }
    }
    if {!$short} break
    if {$step >= 4 * [llength $ladder]} {
      utl::warn FLW 841 "$name: [llength $cells] delay cells, still short of hold"
      lappend left $name
      break
    }
    set rung [expr {$step % [llength $ladder]}]
    if {$rung == 0} {
      if {$is_port} {
        set cell [insert_buffer -buffer_cell [lindex $ladder 0] -net [get_nets [$net getName]] \
          -location $location -buffer_name eco_hold_$count -net_name eco_hold_net_$count]
      } else {
        set cell [insert_buffer -buffer_cell [lindex $ladder 0] -load_pins $object \
          -location $location -buffer_name eco_hold_$count -net_name eco_hold_net_$count]
      }
      set cell [get_full_name $cell]
      incr count
      lappend cells $cell
    } else {
      replace_cell $cell [lindex $ladder $rung]
    }
    set setup $setup_room
    if {$setup_start ne ""} {
      set setup [expr {$setup_room + [lecc_slack $object max slow] - $setup_start}]
    }
    if {$setup < $guard} {
      if {$rung == 0} {
        remove_buffers $cell
        set cells [lrange $cells 0 end-1]
      } else {
        replace_cell $cell [lindex $ladder [expr {$rung - 1}]]
      }
      utl::warn FLW 833 "$name: setup at the slow corner would fall to [format %.1f $setup] ps, left short of hold"
      lappend left $name
      break
    }
    incr step
  }
  incr added [llength $cells]
  set gains [lmap corner $::env(CORNERS) {
    if {$start($corner) eq ""} continue
    format "%s %.1f ps" $corner [expr {[lecc_slack $object min $corner] - $start($corner)}]
  }]
  utl::info FLW 834 "$name: [llength $cells] delay cells ([join [lmap cell $cells { get_property [get_cells $cell] ref_name }]]),\
    hold gain [join $gains {, }]"
}
utl::info FLW 835 "$added delay cells for [llength $hold_endpoints] hold endpoints, [llength $left] left"

# Setup: the cells of the worst path to each endpoint take a faster threshold voltage, which keeps their
# layout and route. A swap that takes the hold slack through the cell under the margin (and under what it
# was) is undone.
set flavours {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swapped 0
set swapped_names {}
foreach name [lsort [array names late]] {
  set object [lecc_endpoint $name]
  for {set round 0} {$round < 2} {incr round} {
    set path [lecc_worst_path $object max slow]
    if {$path eq "" || [get_property $path slack] >= 0} break
    # a swap leaves the path's points stale, so the driver pins are named first
    set drivers {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      lappend drivers [get_full_name $pin]
    }
    foreach driver $drivers {
      set pin [get_pins $driver]
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      set faster [string map $flavours $master]
      if {$faster eq $master || [[ord::get_db] findMaster $faster] eq "NULL"} continue
      if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
      set hold_before [get_property $pin slack_min]
      replace_cell [get_full_name $inst] $faster
      set hold_after [get_property $pin slack_min]
      if {$hold_after < $margin && $hold_after < $hold_before} {
        replace_cell [get_full_name $inst] $master
        continue
      }
      incr swapped
      lappend swapped_names [get_full_name $inst]
    }
  }
  utl::info FLW 836 "$name: setup [format %.1f [lecc_slack $object max slow]] ps at the slow corner"
}
utl::info FLW 837 "$swapped cells swapped to a faster flavour"
report_worst_slack -max
report_worst_slack -min

# new cells legalized with every other cell locked and the fill out
set old [dict create]
foreach {inst status} $before {
  dict set old [$inst getName] 1
}
set new_insts {}
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set box [$inst getBBox]
    lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  } elseif {![dict exists $old [$inst getName]]} {
    lappend new_insts $inst
  }
}
foreach {inst status} $before {
  if {$status ne "NONE" && $status ne "UNPLACED"} { $inst setPlacementStatus LOCKED }
}
remove_fillers
detailed_placement
foreach inst $new_insts {
  set box [$inst getBBox]
  utl::info FLW 842 "[$inst getName] [[$inst getMaster] getName] at [$box xMin] [$box yMin]"
}

# fill back where no new cell lies, under its own name
source [file join [file dirname [info script]] fill.tcl]
lassign [lecc_restore_fill $block $fill $new_insts $::env(FILL_CELLS)] fill_removed fill_added
foreach {inst status} $before {
  if {$status ne "NONE" && $status ne "UNPLACED"} { $inst setPlacementStatus $status }
}
check_placement -verbose

# Names that the frozen comparison with the start must except: new and swapped cells and the fill taken
# out or added. A later round adds its own to those of the rounds before.
set names [concat [lmap inst $new_insts { $inst getName }] $swapped_names $fill_removed $fill_added]
set path $::env(REPORTS_DIR)/eco_cells.txt
if {$::env(LECC_ECO_STAGE) ne "start" && [file exists $path]} {
  set file [open $path]
  set names [concat [split [string trim [read $file]] "\n"] $names]
  close $file
}
set file [open $path w]
foreach name [lsort -unique $names] {
  puts $file $name
}
close $file
utl::info FLW 843 "[llength $new_insts] new cells, [llength $swapped_names] swapped, [llength $fill_removed] fill\
  cells taken out and [llength $fill_added] added, listed in $path"

# Only the touched nets lose their wires and get a new global route, and every other net keeps the
# released guide. The detailed route then works on every net from its guide. On release 1.3's top with
# 10 forced misses, iterations 0 to 2 kept about 780 M1 and M2 spacing misses between clock nets under a
# non-default rule and the supply rails, iteration 3 left 16 and iteration 4 none, so
# DETAILED_ROUTE_END_ITERATION must stay above 4.
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 838 "wires of [llength $touched] nets removed ahead of the detailed route"
global_route -allow_congestion -verbose

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete $drc_report
set route_args [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {![design_is_routed]} { utl::error FLW 840 "unrouted nets after the repair's detailed route" }
if {![file exists $drc_report]} { utl::error FLW 844 "the detailed route wrote no $drc_report" }
if {[file size $drc_report] > 0} {
  set file [open $drc_report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  utl::error FLW 845 "$count violations left by the repair's detailed route, in $drc_report"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
