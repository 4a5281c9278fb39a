# timing view and abstract of the partition for the top, from one corner in each session:
# with several corners loaded, write_timing_model gives the fast view the slow clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "views: run with one corner in CORNERS, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set stem [expr {[env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stem.odb

# the functional constraints as signed off, without port drivers
# After the tree the clocks are propagated, so the views carry the partition's own insertion delay.
unset -nocomplain ::env(LECC_TEST_PINS_FREE) ::env(LECC_CROSSING_HOLD_MARGIN)
set ::env(LECC_TIMING_VIEWS) 1
set ::clock_tree_built [expr {[string index $stem 0] >= 4}]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stem eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_sdc $::env(LECC_FUNC_SDC)
report_clock_latency -include_internal_latency

# Mean register arrival of each clock, midway between early and late (the port budgets' measure), and the
# mean late arrival with the number of registers, against which the top balances its own sinks as the
# project's clock checks read them: the late arrival of the rising edge at each register
set arrival [open $::env(RESULTS_DIR)/lecc_chan_arrival_$corner.tcl w]
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk_dfi clk_ctl} {
  set mean [mean_clock_arrival $clock]
  puts $arrival "set chan_mean_arrival($clock) $mean"
  utl::info FLW 760 "$clock mean register arrival $mean ps at the $corner corner"
  if {![dict exists $registers $clock]} { utl::error FLW 773 "$clock reaches no register" }
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $registers $clock] {
    set late [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    set key [list $clock $corner rise]
    if {![dict exists $late $key]} { utl::error FLW 774 "[get_full_name $pin]: no late rising arrival of $clock" }
    set sum [expr {$sum + [dict get $late $key]}]
    incr count
  }
  # before the tree, as mean_clock_arrival does, 0: the clocks are ideal there
  set late_mean [expr {$::clock_tree_built ? [sta::time_sta_ui [expr {$sum / $count}]] : 0.0}]
  puts $arrival "set chan_late_arrival($clock) $late_mean"
  puts $arrival "set chan_registers($clock) $count"
  utl::info FLW 775 "$clock mean late register arrival $late_mean ps over $count registers at the $corner corner"
}
close $arrival

write_timing_model -library_name lecc_chan_$corner $::env(RESULTS_DIR)/lecc_chan_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/lecc_chan.lef

# the source's shapes, against which abstract_clearance.py trims the abstract
if {$corner eq "slow"} {
  write_def $::env(RESULTS_DIR)/lecc_chan_abstract_source.def
}
