# port budgets count from the built tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# LECC_SKIP_CTS_REPAIR=1 stops here, for trials of the tree
if {[info exists ::env(LECC_SKIP_CTS_REPAIR)] && $::env(LECC_SKIP_CTS_REPAIR)} {
  utl::warn FLW 746 "LECC_SKIP_CTS_REPAIR is set: no timing repair after the tree"
  return
}

# the hold delay cells, barred with every *xp* cell by the platform
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
