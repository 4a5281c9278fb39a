source [file dirname [info script]]/flat_design.tcl

proc on_sram {end} {
  foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_property $cell ref_name] eq "fakeregfile_128x64"} {
      return 1
    }
  }
  return 0
}

proc slack_checks {kind delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $kind path found"
  }
  set worst [get_property [lindex $ends 0] slack]
  check ${kind}_wns_$::tag [ps $worst] 0 [expr {$worst >= 0}]
  if {[on_sram [lindex $ends 0]]} {
    puts "ESTIMATE ${kind}_wns_$::tag ends at an SRAM, which has a typical view only"
  }
  # the worst path with the clock paths of both ends, where the common path's credit stops
  report_checks -path_delay $delay -format full_clock_expanded -fields {fanout capacitance slew}
  set total [total_negative_slack -$delay]
  check ${kind}_tns_$::tag [ps $total] 0 [expr {$total >= 0}]

  # paths that enter or leave a partition
  set boundary [get_pins u_chan*/*]
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $kind path crosses a partition boundary"
  }
  set worst [get_property [lindex $ends 0] slack]
  check ${kind}_boundary_wns_$::tag [ps $worst] 0 [expr {$worst >= 0}]
  if {[on_sram [lindex $ends 0]]} {
    puts "ESTIMATE ${kind}_boundary_wns_$::tag ends at an SRAM, which has a typical view only"
  }
  report_checks -through $boundary -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end
  report_checks -through $boundary -path_delay $delay -format full_clock_expanded -fields {fanout capacitance slew}
}

# Pins over their Liberty slew limit, flat: the top's sign-off reads a partition through its view, which
# knows neither the wire behind an output pin nor the input buffer behind an input pin.
proc slew_check {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [split [sta::redirect_string_end] "\n"]
  set over [dict create]
  foreach line $report {
    if {![string match "*VIOLATED*" $line]} continue
    if {![regexp {^(\S+)\s+\S+\s+(\S+)\s+-\S+ \(VIOLATED\)$} $line -> pin slew]} {
      error "unread slew line '$line'"
    }
    dict set over $pin $slew
  }
  set worst 0.0
  dict for {pin slew} $over {
    puts "SLEW $pin $slew"
    set worst [expr {max($worst, $slew)}]
  }
  check max_slew_pins_$::tag [dict size $over] 0 [expr {[dict size $over] == 0}]
  if {[dict size $over]} {
    puts "worst slew over the limit: [ps $worst] ps"
  }
}

run_checks flat_timing {
  load_flat_design
  slack_checks setup max
  slack_checks hold min
  slew_check
}
