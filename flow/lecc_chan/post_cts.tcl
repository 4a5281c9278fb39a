# port budgets follow the built tree, so the constraints are read again after the branches are balanced
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(LECC_FLOW)/clock_slew.tcl
source $::env(LECC_FLOW)/clock_balance.tcl

# The tree's cells are legalized once and then held, because hold repair's buffers otherwise pushed them
# about and moved the balanced means by 15 to 30 ps.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      incr held
      break
    }
  }
}
utl::info FLW 798 "$held clock tree cells held in place"
source $::env(LECC_FUNC_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
foreach clock {clk_dfi clk_ctl} {
  utl::info FLW 797 [format "%s mean register arrival %.1f ps at the slow corner" $clock [mean_clock_arrival $clock slow]]
}

# the resets leave the top's root flops a whole partition tree ahead of the registers here,
# so their hold repair alone takes more buffers than the stock limit of a fifth of the cells
# The platform bars every *xp* cell, the hold delay cells HB1xp67 to HB4xp67 too. Most hold misses are
# scan-in pins fed straight from a neighbour's output, where one delay cell does the work of several buffers.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
foreach clock {clk_dfi clk_ctl} {
  utl::info FLW 799 [format "%s mean register arrival %.1f ps at the slow corner after repair" $clock [mean_clock_arrival $clock slow]]
}
report_clock_skew -setup
report_clock_skew -hold
