# placed timing of the top at each corner, by clock
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}].odb

# the functional constraints as signed off, with scan_en held
unset -nocomplain ::env(LECC_TEST_PINS_FREE)
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# worst slack and total negative slack of the endpoints of each clock, from the end-point report
foreach corner $::env(CORNERS) {
  foreach clock {clk_dfi clk_ctl clk_reg} {
    foreach side {max min} {
      sta::redirect_string_begin
      report_checks -path_delay $side -corner $corner -to [get_clocks $clock] -format end \
        -group_path_count 100000 -endpoint_path_count 1
      set text [sta::redirect_string_end]
      set worst ""
      set total 0.0
      set endpoints 0
      foreach line [split $text "\n"] {
        if {[regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
          incr endpoints
          if {$worst eq "" || $slack < $worst} { set worst $slack }
          if {$slack < 0} { set total [expr {$total + $slack}] }
        }
      }
      puts [format "FIGURE %s %s %s worst_ps %s tns_ps %.1f endpoints %d" $corner $clock [expr {$side eq "max" ? "setup" : "hold"}] $worst $total $endpoints]
    }
  }
}
report_checks -path_delay max -corner slow -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
