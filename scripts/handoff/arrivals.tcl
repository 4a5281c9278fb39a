set script_dir [file dirname [file normalize [info script]]]
set level $::env(HANDOFF_LEVEL)
set corner $::env(CHECK_CORNER)
set work $::env(HANDOFF_WORK)
set tolerance $::env(HANDOFF_TOLERANCE)
set bias $::env(HANDOFF_BIAS)
set failures 0

proc check {name figure limit pass} {
  puts "CHECK $name [expr {$pass ? "PASS" : "FAIL"}] $figure $limit"
  if {!$pass} {
    incr ::failures
  }
}

# a number, and not the infinite value of a pin that no path reaches
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc main {} {
  global level corner work tolerance bias script_dir

  # the routed level as its views were written: netlist, parasitics and the functional constraints
  # without port drivers, with the clocks propagated
  source $script_dir/../flat_libraries.tcl
  foreach name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC_SOURCE HANDOFF_MODEL} {
    if {![file readable $::env($name)]} {
      error "$name $::env($name) is missing"
    }
  }
  foreach view $::env(HANDOFF_PARTITION_VIEWS) {
    read_liberty $view
  }
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $level

  # every partition of the netlist is the partition's view at this corner
  set partitions [get_cells -quiet -filter "ref_name == lecc_chan" *]
  if {[llength $::env(HANDOFF_PARTITION_VIEWS)]} {
    set served 0
    foreach partition $partitions {
      if {[get_full_name [get_property [get_property $partition liberty_cell] library]] eq "lecc_chan_$corner"} {
        incr served
      }
    }
    check partition_views_${level}_$corner $served 8 [expr {$served == 8 && [llength $partitions] == 8}]
  }
  read_spef $::env(HANDOFF_SPEF)
  set ::env(LECC_TIMING_VIEWS) 1
  unset -nocomplain ::env(LECC_TEST_PINS_FREE)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC_SOURCE)
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  # every port that the layout times has an arc in the view: a clock-to-output arc at each output with an
  # arrival, and a setup arc at each input with a slack that is neither a clock nor held by case analysis
  set file [open $::env(HANDOFF_MODEL)]
  set modelled [lmap line [split [string trim [read $file]] "\n"] { lindex $line 0 }]
  close $file
  set file [open [file join [file dirname $::env(HANDOFF_MODEL)] setup_${level}_$corner.txt]]
  set checked [split [string trim [read $file]] "\n"]
  close $file
  set missing {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[finite [get_property [sta::get_port_pin $port] arrival_max_rise]] && $name ni $modelled} {
      lappend missing $name
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    if {[finite [get_property $pin slack_max]] && $name ni $checked} {
      lappend missing $name
    }
  }
  set file [open $work/missing_${level}_$corner.txt w]
  puts $file [join $missing "\n"]
  close $file
  puts "$level $corner: [llength $missing] timed ports without an arc in the view[expr {[llength $missing] ? ", such as [lrange $missing 0 9]" : ""}]"
  check view_arcs_${level}_$corner [llength $missing] 0 [expr {![llength $missing]}]

  # Latest and earliest arrival at each output, against the view's rising and falling clock-to-output at
  # the same load. The view has one arc for each edge, which serves both.
  set model [open $::env(HANDOFF_MODEL)]
  set table [open $work/arrivals_${level}_$corner.txt w]
  foreach kind {latest earliest} {
    set compared($kind) 0
    set over($kind) 0
    set worst($kind) 0.0
    set worst_port($kind) ""
    set sum($kind) 0.0
  }
  while {[gets $model line] >= 0} {
    lassign $line name max_rise max_fall min_rise min_fall
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "$name of the view is no port of the netlist"
    }
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} \
      expected [list $max_rise $max_fall $min_rise $min_fall] kind {latest latest earliest earliest} {
      set arrival [get_property [sta::get_port_pin $port] $property]
      if {![finite $arrival] || ![finite $expected]} {
        puts "  $name $property: layout $arrival, view $expected"
        incr over($kind)
        continue
      }
      set difference [expr {$expected - $arrival}]
      puts $table [format "%s %s %.1f %.1f %.1f" $name $property $arrival $expected $difference]
      set sum($kind) [expr {$sum($kind) + $difference}]
      if {abs($difference) > abs($worst($kind))} {
        set worst($kind) $difference
        set worst_port($kind) "$name $property"
      }
      if {abs($difference) > $tolerance} {
        if {$over($kind) < 10} {
          puts "  $name $property: layout [format %.1f $arrival], view [format %.1f $expected] ps"
        }
        incr over($kind)
      }
      incr compared($kind)
    }
  }
  close $model
  close $table

  # each arrival within the tolerance, and the mean of the latest, which shows a shift of every arc, within the bias
  foreach kind {latest earliest} {
    set mean($kind) [expr {$compared($kind) ? $sum($kind) / $compared($kind) : 0.0}]
    puts "$level $corner: $compared($kind) $kind arrivals compared, largest difference (view - layout)\
      [format %.1f $worst($kind)] ps at $worst_port($kind), mean [format %.1f $mean($kind)] ps"
  }
  check arrivals_${level}_$corner [format %.1f $worst(latest)] $tolerance \
    [expr {$compared(latest) > 0 && $over(latest) == 0}]
  check arrival_bias_${level}_$corner [format %.1f $mean(latest)] $bias \
    [expr {$compared(latest) > 0 && abs($mean(latest)) <= $bias}]
  check earliest_arrivals_${level}_$corner [format %.1f $worst(earliest)] $tolerance \
    [expr {$compared(earliest) > 0 && $over(earliest) == 0}]
}

if {[catch main message]} {
  puts stderr $message
  check arrivals_${level}_$corner unread - 0
  exit 2
}
exit [expr {$failures ? 1 : 0}]
