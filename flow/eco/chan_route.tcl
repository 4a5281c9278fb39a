# The ECO's placed database routed again: the touched nets lose their wires and get a new global route,
# then the detailed route. Writes 6_1_fill.odb, from which the flow's final report and GDS are made.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_PLACED)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set touched {}
set channel [open $::env(ECO_CONE_REPORT)]
while {[gets $channel line] >= 0} {
  if {[lindex $line 0] eq "touched"} {
    lappend touched [lindex $line 1]
  }
}
close $channel

# only the touched nets lose their wires and get a new global route; every other net keeps the released
# route's guide. The detailed route then works on every net from its guide: with the released guides
# cleared, so that only the touched nets were routed, its first pass found 79 violations on the
# untouched wiring of the released database with a single net routed again.
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 784 "touched net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 785 "$rerouted nets to route again"

global_route -allow_congestion -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 786 "unrouted nets after the ECO's detailed route"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
