# port budgets count from the built tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
# The partition's slew copies: a driver whose sinks see more than LECC_CLOCK_SLEW_TARGET at the slow corner
# gets a copy beside it for its farther half (route 4: 102.4 ps at the typical corner at sign-off on leaves
# of the top sinks' trees). The trunk's nets stay well under the target.
source $::env(PROJECT_DIR)/flow/lecc_chan/clock_slew.tcl
source $::env(TOP_FLOW_DIR)/clock_balance.tcl

# The tree's cells are legalized once and then held, as in the partition, so that hold repair's buffers
# do not push them about and move the balanced means.
detailed_placement
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      incr held
      break
    }
  }
}
utl::info FLW 798 "$held clock tree cells held in place"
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
