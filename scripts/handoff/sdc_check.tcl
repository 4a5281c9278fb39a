set script_dir [file dirname [file normalize [info script]]]
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set work $::env(HANDOFF_WORK)
set failures 0

proc check {name figure limit pass} {
  puts "CHECK $name [expr {$pass ? "PASS" : "FAIL"}] $figure $limit"
  if {!$pass} {
    incr ::failures
  }
}

# worst slack and total negative slack of setup and hold, and the endpoints that no constraint reaches
proc figures {} {
  set found {}
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "no $delay path found"
    }
    dict set found wns_$delay [format %.1f [get_property [lindex $ends 0] slack]]
    dict set found tns_$delay [format %.1f [total_negative_slack -$delay]]
  }
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set report [sta::redirect_string_end]
  dict set found unconstrained [regexp -all -line {\S} $report]
  return $found
}

proc main {} {
  global level mode work script_dir

  # Abstracts first, since this runs in openroad: there the mean clock arrival leaves the macros out, as in
  # sign-off.
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeregfile_128x64.lef
  foreach abstract $::env(HANDOFF_PARTITION_LEF) {
    read_lef $abstract
  }

  # The slow and fast corners are loaded together, as when the handed-off constraints were written, so that
  # the project's constraints choose the same reference pins. flat_libraries.tcl reads one corner's views
  # with a plain read_liberty, which is wrapped here to name the corner.
  define_corners slow fast
  rename read_liberty read_liberty_every_corner
  foreach corner {slow fast} {
    set ::env(CHECK_CORNER) $corner
    proc read_liberty {path} "read_liberty_every_corner -corner $corner \$path"
    source $script_dir/../flat_libraries.tcl
    foreach view $::env(HANDOFF_PARTITION_VIEWS) {
      read_liberty [string map [list {{corner}} $corner] $view]
    }
  }
  foreach name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
    if {![file readable $::env($name)]} {
      error "$name $::env($name) is missing"
    }
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $level
  read_spef $::env(HANDOFF_SPEF)
  unset -nocomplain ::env(LECC_TEST_PINS_FREE) ::env(LECC_TIMING_VIEWS) ::env(LECC_CROSSING_HOLD_MARGIN)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  set found [figures]
  set record $work/sdc_${level}_$mode.txt
  if {$::env(HANDOFF_SIDE) eq "source"} {
    set file [open $record w]
    puts $file $found
    close $file
    puts "$level $mode, project constraints: $found"
    check sdc_source_${level}_$mode [dict get $found wns_max] - 1
    return
  }

  # the handed-off constraints must time the routed level exactly as the project's do
  set file [open $record]
  set expected [read $file]
  close $file
  puts "$level $mode, project constraints: $expected"
  puts "$level $mode, handed-off constraints: $found"
  set worst 0.0
  foreach key {wns_max tns_max wns_min tns_min} {
    set worst [expr {max($worst, abs([dict get $found $key] - [dict get $expected $key]))}]
  }
  check sdc_${level}_$mode [format %.1f $worst] $::env(HANDOFF_SDC_TOLERANCE) \
    [expr {$worst <= $::env(HANDOFF_SDC_TOLERANCE) + 1e-6 && [dict get $found unconstrained] == [dict get $expected unconstrained]}]
}

if {[catch main message]} {
  puts stderr $message
  check sdc_${level}_$mode unread - 0
  exit 2
}
exit [expr {$failures ? 1 : 0}]
