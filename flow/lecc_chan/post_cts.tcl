# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(LECC_FUNC_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# the resets leave the top's root flops a whole partition tree ahead of the registers here,
# so their hold repair alone takes more buffers than the stock limit of a fifth of the cells
# The platform bars every *xp* cell, the hold delay cells HB1xp67 to HB4xp67 too. Most hold misses are
# scan-in pins fed straight from a neighbour's output, where one delay cell does the work of several buffers.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper -max_buffer_percent 40

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_skew -hold
