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

# Latest and earliest arrival at each output, against the view's and the min view's clock-to-output at
# each load of the model's table. The views are nominal, so the layout is timed without its derates here.
# A load set after the parasitics were reduced leaves the reduction's load in place, so the parasitics
# are read again at each load.
proc compare_arrivals {} {
  global level corner work tolerance bias
  unset_timing_derate
  set model [open $::env(HANDOFF_MODEL)]
  set lines [split [string trim [read $model]] "\n"]
  close $model
  set table [open $work/arrivals_${level}_$corner.txt w]
  foreach kind {latest earliest} {
    set compared($kind) 0
    set over($kind) 0
    set worst($kind) 0.0
    set worst_port($kind) ""
    set sum($kind) 0.0
  }
  set loads [lsort -unique -real [lmap line $lines { lindex $line 0 }]]
  foreach load $loads {
    set_load $load [all_outputs]
    read_spef $::env(HANDOFF_SPEF)
    sta::worst_slack_cmd max
    foreach line $lines {
      lassign $line line_load name max_rise max_fall min_rise min_fall
      if {$line_load != $load} continue
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        error "$name of the view is no port of the netlist"
      }
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} \
        expected [list $max_rise $max_fall $min_rise $min_fall] kind {latest latest earliest earliest} {
        set arrival [get_property [sta::get_port_pin $port] $property]
        if {![finite $arrival] || ![finite $expected]} {
          puts "  $name $property at $load fF: layout $arrival, view $expected"
          incr over($kind)
          continue
        }
        set difference [expr {$expected - $arrival}]
        puts $table [format "%s %s %s %.1f %.1f %.1f" $load $name $property $arrival $expected $difference]
        set sum($kind) [expr {$sum($kind) + $difference}]
        if {abs($difference) > abs($worst($kind))} {
          set worst($kind) $difference
          set worst_port($kind) "$name $property at $load fF"
        }
        if {abs($difference) > $tolerance} {
          if {$over($kind) < 10} {
            puts "  $name $property at $load fF: layout [format %.1f $arrival], view [format %.1f $expected] ps"
          }
          incr over($kind)
        }
        incr compared($kind)
      }
    }
  }
  close $table

  # each arrival within the tolerance, and the mean of the latest, which shows a shift of every arc, within the bias
  foreach kind {latest earliest} {
    set mean($kind) [expr {$compared($kind) ? $sum($kind) / $compared($kind) : 0.0}]
    puts "$level $corner: $compared($kind) $kind arrivals compared at loads $loads fF, largest difference\
      (view - layout) [format %.1f $worst($kind)] ps at $worst_port($kind), mean [format %.1f $mean($kind)] ps"
  }
  check arrivals_${level}_$corner [format %.1f $worst(latest)] $tolerance \
    [expr {$compared(latest) > 0 && $over(latest) == 0}]
  check arrival_bias_${level}_$corner [format %.1f $mean(latest)] $bias \
    [expr {$compared(latest) > 0 && abs($mean(latest)) <= $bias}]
  check earliest_arrivals_${level}_$corner [format %.1f $worst(earliest)] $tolerance \
    [expr {$compared(earliest) > 0 && $over(earliest) == 0}]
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
  # the partition's earliest arrivals come from its min views
  foreach view $::env(HANDOFF_PARTITION_MIN_VIEWS) {
    if {![file readable $view]} {
      error "$view is missing"
    }
    read_liberty -min $view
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
  unset -nocomplain ::env(LECC_TEST_PINS_FREE) ::env(LECC_CROSSING_HOLD_MARGIN)
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC_SOURCE)
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max

  # every port that the layout times has an arc in the view: a clock-to-output arc at each output with an
  # arrival, and a setup arc at each input with a slack that is neither a clock nor held by case analysis
  set file [open $::env(HANDOFF_MODEL)]
  set modelled [lsort -unique [lmap line [split [string trim [read $file]] "\n"] { lindex $line 1 }]]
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
    # an unloaded input has a finite slack too, so a path from it is looked for
    if {[finite [get_property $pin slack_max]] && $name ni $checked
        && [llength [find_timing_paths -from $port -path_delay max]]} {
      lappend missing $name
    }
  }
  set file [open $work/missing_${level}_$corner.txt w]
  puts $file [join $missing "\n"]
  close $file
  puts "$level $corner: [llength $missing] timed ports without an arc in the view[expr {[llength $missing] ? ", such as [lrange $missing 0 9]" : ""}]"
  check view_arcs_${level}_$corner [llength $missing] 0 [expr {![llength $missing]}]

  # Setup and hold at every input with a setup arc in the view, against a rising edge at the clock pin.
  # write_timing_model leaves out the clock uncertainty, the reconvergence credit and the timing derates,
  # so the view is compared with the layout without them. The layout's figures with the derates are
  # reported beside it. Every functional clock rises with clk_dfi, so a path's cycle is the shorter
  # period of its launching and capturing clocks, and the hold check is at the launching edge.
  set_clock_uncertainty 0 [all_clocks]
  set ::sta_crpr_enabled 0
  sta::worst_slack_cmd max
  set file [open [file join [file dirname $::env(HANDOFF_MODEL)] constraints_${level}_$corner.txt]]
  set model [split [string trim [read $file]] "\n"]
  close $file
  set kinds {setup_rise setup_fall hold_rise hold_fall}
  set outside 0
  set cycles {}
  foreach line $model {
    lassign $line name clock_pins
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "$name of the view is no port of the netlist"
    }
    if {[llength [split $clock_pins ,]] > 1} {
      puts "  $name: not compared, the view has arcs to the clock pins $clock_pins"
      continue
    }
    set path [lindex [find_timing_paths -from $port -path_delay max] 0]
    if {$path eq ""} {
      puts "  $name: the view has a setup arc, the layout no path"
      incr outside
      continue
    }
    set start_clock [get_property $path startpoint_clock]
    if {$start_clock in {"" NULL}} {
      puts "  $name: not compared, the layout bounds it by a path delay and not from a clock"
      continue
    }
    dict set cycles $name [expr {min([get_property $start_clock period],
      [get_property [get_property $path endpoint_clock] period])}]
  }

  # the layout's setup and hold, with the derates and then without
  foreach pass {derated nominal} {
    if {$pass eq "nominal"} {
      unset_timing_derate
      sta::worst_slack_cmd max
    }
    dict for {name cycle} $cycles {
      set pin [sta::get_port_pin [get_ports $name]]
      foreach kind $kinds {
        lassign [split $kind _] type edge
        set side [expr {$type eq "setup" ? "max" : "min"}]
        set arrival [get_property $pin arrival_${side}_$edge]
        set slack [get_property $pin slack_${side}_$edge]
        if {![finite $arrival] || ![finite $slack]} {
          dict set layout $pass $name $kind -
        } else {
          dict set layout $pass $name $kind [expr {$type eq "setup" ? $cycle - $arrival - $slack : $arrival - $slack}]
        }
      }
    }
  }

  # the view against the layout without derates, and the largest difference with them
  set table [open $work/input_constraints_${level}_$corner.txt w]
  set constraints 0
  set largest 0.0
  set largest_arc ""
  set derated 0.0
  set derated_arc ""
  set groups {}
  foreach line $model {
    set name [lindex $line 0]
    if {![dict exists $cycles $name]} continue
    set group [regsub {\[\d+\]$} $name ""]
    foreach kind $kinds expected [lrange $line 2 5] {
      set nominal [dict get $layout nominal $name $kind]
      if {$nominal eq "-" || $expected eq "-"} {
        if {$nominal ne $expected} {
          puts "  $name $kind: layout $nominal, view $expected"
          incr outside
        }
        continue
      }
      set difference [expr {$expected - $nominal}]
      set with_derates [expr {$expected - [dict get $layout derated $name $kind]}]
      puts $table [format "%s %s %.1f %.1f %.1f %.1f" $name $kind $nominal $expected $difference $with_derates]
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set largest_arc "$name $kind"
      }
      if {abs($with_derates) > abs($derated)} {
        set derated $with_derates
        set derated_arc "$name $kind"
      }
      if {abs($difference) > $::env(HANDOFF_CONSTRAINT_TOLERANCE)} {
        if {$outside < 10} {
          puts "  $name $kind: layout [format %.1f $nominal], view $expected ps"
        }
        incr outside
      }
      if {![dict exists $groups $group] || abs($with_derates) > abs([lindex [dict get $groups $group] 3])} {
        dict set groups $group [list $name $kind $difference $with_derates $nominal $expected]
      }
      incr constraints
    }
  }
  close $table
  dict for {group arc} $groups {
    lassign $arc name kind difference with_derates nominal expected
    puts "  $group: $name $kind view $expected, layout [format %.1f $nominal] ps, with the derates\
      [format %.1f [expr {$expected - $with_derates}]] ps"
  }
  puts "$level $corner: $constraints input constraints compared with [dict size $cycles] inputs, largest difference\
    (view - layout) [format %.1f $largest] ps at $largest_arc, with the derates [format %.1f $derated] ps at $derated_arc"
  check input_constraints_${level}_$corner [format %.1f $largest] $::env(HANDOFF_CONSTRAINT_TOLERANCE) \
    [expr {$constraints > 0 && $outside == 0}]

  compare_arrivals
}

if {[catch main message]} {
  puts stderr $message
  check arrivals_${level}_$corner unread - 0
  exit 2
}
exit [expr {$failures ? 1 : 0}]
