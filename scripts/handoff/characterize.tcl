# Arrivals and transitions at every output of the routed level, at each load of its timing view's
# clock-to-output tables, for scripts/handoff/characterize_view.py. One corner in each session.
#
# write_timing_model gives one clock-to-output table for the latest and the earliest arrival, so that in
# the release 1.2 hand-off the views' earliest arrivals stood up to 85 ps (partition) and 108 ps (top)
# after the routed levels' at the slow corner, and its tables stood 25 to 35 ps after the partition's
# latest arrivals at the constraints' 10 fF. The views handed off carry this session's figures instead.
# They are nominal: the on-chip-variation derates of the constraints are left out here, and the SoC
# applies its own to the views' arcs.
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "characterize: run with one corner in CORNERS, not '$::env(CORNERS)'"
}
foreach name {HANDOFF_VIEW HANDOFF_SDC_SOURCE HANDOFF_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "characterize: $name is not set"
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# at the top, the partition's earliest arrivals come from its min view
if {[info exists ::env(HANDOFF_PARTITION_MIN)] && $::env(HANDOFF_PARTITION_MIN) ne ""} {
  if {![file readable $::env(HANDOFF_PARTITION_MIN)]} {
    error "characterize: $::env(HANDOFF_PARTITION_MIN) is missing"
  }
  read_liberty -corner $::env(CORNERS) -min $::env(HANDOFF_PARTITION_MIN)
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# the functional constraints as signed off, without port drivers, the clocks propagated, no derates
unset -nocomplain ::env(LECC_TEST_PINS_FREE) ::env(LECC_CROSSING_HOLD_MARGIN)
set ::env(LECC_TIMING_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_SOURCE)
set_propagated_clock [all_clocks]
unset_timing_derate

# every load of the view's clock-to-output tables, whose lists follow each output's driver
set file [open $::env(HANDOFF_VIEW)]
set text [read $file]
close $file
set loads {}
foreach {match index} [regexp -all -inline {cell_(?:rise|fall)\(\w+\) \{\s*index_1\("([^"]+)"\)} $text] {
  foreach value [split $index ,] {
    lappend loads [string trim $value]
  }
}
set loads [lsort -unique -real $loads]
if {![llength $loads]} {
  error "characterize: $::env(HANDOFF_VIEW) has no clock-to-output table"
}
utl::info FLW 781 "characterizing [llength [all_outputs]] outputs at loads $loads fF"

set properties {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
  slew_max_rise slew_max_fall slew_min_rise slew_min_fall}
set table [open $::env(HANDOFF_TABLE) w]
puts $table "# written by scripts/handoff/characterize.tcl: load port [join $properties]"
# A load set after the parasitics were reduced leaves the reduction's load in place (found here: 1.44 to
# 11.52 fF all read as the constraints' 10 fF), so the parasitics are read again at each load.
foreach load $loads {
  set_load $load [all_outputs]
  read_spef $::env(RESULTS_DIR)/6_final.spef
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    puts $table "$load [get_full_name $port] [lmap property $properties { get_property $pin $property }]"
  }
}
close $table
utl::info FLW 782 "wrote $::env(HANDOFF_TABLE)"
