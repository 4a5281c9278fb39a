# The repair after global route ends with hold buffers, some of them weak delay cells on long nets (route 3:
# 438.8 ps of slew at _19958_/A1 behind hold11863, HB4xp67), so slew and capacitance are repaired once more.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
# overflow stays allowed here as in the main global route (GLOBAL_ROUTE_ARGS)
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
