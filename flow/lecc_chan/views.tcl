# timing view and abstract of the partition for the top, from one corner in each session:
# with several corners loaded, write_timing_model gives the fast view the slow clock-to-output
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "views: run with one corner in CORNERS, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set stem [expr {[env_var_exists_and_non_empty ABSTRACT_SOURCE] ? $::env(ABSTRACT_SOURCE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stem.odb

# the functional constraints as signed off, without port drivers
unset -nocomplain ::env(LECC_TEST_PINS_FREE)
set ::env(LECC_TIMING_VIEWS) 1
read_sdc $::env(LECC_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name lecc_chan_$corner $::env(RESULTS_DIR)/lecc_chan_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/lecc_chan.lef
