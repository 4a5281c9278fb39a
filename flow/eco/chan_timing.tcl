# Timing of the ECO's database on its extracted parasitics at each corner, in the mode ECO_MODE, with the
# sign-off constraints. The released database met them, so a miss comes from the ECO; the new cells'
# paths are reported.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# one mode in each session
set new_pins [get_pins -quiet $::env(ECO_PREFIX)_*/*]
set mode $::env(ECO_MODE)
# the sign-off constraints: the flow's extra hold margin between the clocks and its free test pins left out
unset -nocomplain ::env(LECC_TEST_PINS_FREE) ::env(LECC_CROSSING_HOLD_MARGIN)
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(LECC_FUNC_SDC) : $::env(LECC_SHIFT_SDC)}]
set missed 0
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts [format "eco timing %s %s worst setup %.1f hold %.1f %s" $mode $corner $setup $hold \
    [sta::unit_suffix time]]
  if {$setup < 0 || $hold < 0} {
    set missed 1
  }
}
if {[llength $new_pins]} {
  report_checks -through $new_pins -path_delay max -group_path_count 4 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  report_checks -through $new_pins -path_delay min -group_path_count 4 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
report_check_types -max_slew -max_capacitance -violators
if {$missed} {
  utl::error FLW 790 "the ECO's database misses timing; repair it on the touched nets"
}
