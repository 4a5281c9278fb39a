# final netlist without physical-only cells, and the parasitics extracted from the routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST)
utl::info FLW 771 "wrote $::env(HANDOFF_NETLIST)"

# the kit has one set of extraction rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
utl::info FLW 772 "wrote $::env(HANDOFF_SPEF)"
