# The end of a repair on a routed database, shared by both levels: every signal net is routed again from
# its global route, then filled and written as 6_1_fill, from which the flow's final report and GDS are
# made. Routing only the touched nets stopped at the top in route 5 with DRT-1231 (SI of
# u_retry3.event_addr[19] without an access point), on a net the repair had not touched.
proc lecc_eco_route {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  utl::info FLW 770 "wires of $destroyed nets removed ahead of the detailed route"

  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args
  if {![design_is_routed]} { utl::error FLW 769 "unrouted nets after the repair's detailed route" }
  filler_placement $::env(FILL_CELLS)
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
