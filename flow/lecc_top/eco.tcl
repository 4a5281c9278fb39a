# Last repair on the routed top: slew, and hold at the fast corner with the routed parasitics, then an
# incremental route. It writes 6_1_fill.odb again, from which the flow's final report and GDS are made.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# the flow's own extraction of the routed wiring, one set of rules for both corners
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# repair, with the hold delay cells that the platform bars
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
remove_fillers
global_route -start_incremental
# Hold first: its delay cells on long nets broke the slew limit at 62 pins (up to 482 ps) when slew was
# repaired ahead of them.
repair_timing -hold -hold_margin $::env(LECC_ECO_HOLD_MARGIN) -skip_pin_swap
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
filler_placement $::env(FILL_CELLS)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
