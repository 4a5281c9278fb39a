# Timing of the routed top on the partition's views, one corner and one mode in each session, as sign-off
# reads them: a divided clock's latency mixes the corners loaded together. It appends one FIGURE line to
# eco_timing.txt, lists every endpoint under 0 ps and, at the slow corner, every pin over its slew limit
# in eco_misses.txt, and those under LECC_ECO_SETUP_ROOM of setup in eco_setup.txt, all in the reports
# folder.
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "eco timing: run with one corner in CORNERS, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set mode $::env(LECC_ECO_MODE)
set stage $::env(LECC_ECO_STAGE)
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# the mode's constraints as signed off, with the test pins held and the clocks propagated
unset -nocomplain ::env(LECC_TEST_PINS_FREE) ::env(LECC_TIMING_VIEWS)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/lecc_top_$mode.sdc
set_propagated_clock [all_clocks]
# the output load of the constraints counts only once the parasitics are read again
read_spef $::env(RESULTS_DIR)/6_final.spef

report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# worst slack and every endpoint under 0 ps
set misses [open $::env(REPORTS_DIR)/eco_misses.txt a]
set figure [list $stage $corner $mode]
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack >= 0} continue
    puts $misses [format "%s %s %s %s %s %.2f" $stage $check $corner $mode \
      [get_full_name [get_property $path endpoint]] $slack]
    incr count
  }
  lappend figure $check [format %.1f $worst] ${check}_misses $count
}

# pins over their slew limit at the slow corner, each once
if {$corner eq "slow"} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set over [dict create]
  foreach line [split $report "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+(-\S+) \(VIOLATED\)$} $line -> pin slack]} {
        error "eco timing: unread slew line '$line'"
      }
      dict set over $pin $slack
    }
  }
  dict for {pin slack} $over {
    puts $misses [format "%s slew %s %s %s %.2f" $stage $corner $mode $pin $slack]
  }
  lappend figure slew_misses [dict size $over]
}
close $misses

# setup room at the slow corner, for the guard of the repair's delay cells
if {$corner eq "slow"} {
  set room [open $::env(REPORTS_DIR)/eco_setup.txt a]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $::env(LECC_ECO_SETUP_ROOM)] {
    puts $room [format "%s %s %s %.2f" $stage $mode [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
  close $room
}
set summary [open $::env(REPORTS_DIR)/eco_timing.txt a]
puts $summary "FIGURE $figure"
close $summary
puts "FIGURE $figure"
