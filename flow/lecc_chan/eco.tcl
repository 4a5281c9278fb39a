# Last repair on the routed partition: hold at every corner on the routed parasitics, then a new detailed
# route. It writes 6_1_fill.odb again, from which the flow's final report and GDS are made.
#
# The implementation constraints hold the controller inputs from clk_scan's mean (the shift mode's
# reference), which they find from the two clocks' means. At the tree stage those means come from the
# placement estimate, 10 ps apart at the slow corner; the routed tree put them 24 ps apart, and the first
# run with that setting missed shift hold at the fast corner by 5.1 ps at five controller inputs that the
# tree stage's repair had left alone (ctl_req_addr[2] to u_request.w0_addr[2]). Here the constraints are
# read on the routed parasitics, so the lead is the routed one.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# the flow's own extraction of the routed wiring, one set of rules for both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LECC_FUNC_SDC)
report_worst_slack -max
report_worst_slack -min

# Each round repairs on the global route's parasitics (the top's repair fell back to wire-load models
# without them, EST-0027). The hold delay cells that the platform bars are freed, as at the tree stage.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -skip_pin_swap
report_worst_slack -max
report_worst_slack -min
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion

source [file dirname $::env(LECC_FLOW)]/eco_route.tcl
lecc_eco_route
