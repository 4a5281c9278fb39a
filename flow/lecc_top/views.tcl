# hand-off views of the routed top: a timing model for one corner in each session (with several corners
# loaded, write_timing_model gives the fast view the slow clock-to-output) and the abstract LEF
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "views: run with one corner in CORNERS, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# the functional constraints as signed off, without port drivers; the clocks are propagated
unset -nocomplain ::env(LECC_TEST_PINS_FREE)
set ::env(LECC_TIMING_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -include_internal_latency

# The model is written with clk_ctl and clk_reg deleted, so that clk_dfi runs on through the divider gates
# to their registers with the same latency. write_timing_model gives arcs only to clocks that enter at a
# port, and with the divided clocks in place the ctl_ and reg_ ports had none. Their arcs now relate to
# clk_dfi, and the SoC times them over the multicycles given in the integration notes. No port delay may
# be set after the deletion, because OpenSTA keeps the deleted clocks' reference-pin delays and crashed on
# the next set_input_delay in a probe session.
delete_generated_clock [get_clocks {clk_ctl clk_reg}]
set_propagated_clock [all_clocks]
write_timing_model -library_name lecc_top_$corner $::env(RESULTS_DIR)/lecc_top_$corner.lib
utl::info FLW 761 "wrote lecc_top_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/lecc_top.lef
  utl::info FLW 762 "wrote lecc_top.lef"
}
