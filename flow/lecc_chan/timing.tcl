source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stem [expr {[env_var_exists_and_non_empty LECC_TIMING_STAGE] ? $::env(LECC_TIMING_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stem.odb
unset -nocomplain ::env(LECC_TEST_PINS_FREE)
read_sdc $::env(LECC_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/timing_$stem.txt w]
foreach corner $::env(CORNERS) {
  foreach clock {clk_dfi clk_ctl} {
    foreach {delay side} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      set least 1e9
      foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        set total [expr {$total + $slack}]
        set least [expr {min($least, $slack)}]
      }
      set worst [find_timing_paths -path_delay $delay -corner $corner -path_group $clock -group_path_count 1]
      if {[llength $worst]} {
        set least [sta::time_sta_ui [[lindex $worst 0] slack]]
      }
      set line [format "%-5s %-8s %-6s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
        $corner $clock $side $least $total [llength $paths]]
      puts $line
      puts $report $line
    }
  }
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/timing_${stem}_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 \
  >> $::env(REPORTS_DIR)/timing_${stem}_paths.txt
