source [file dirname [info script]]/flat_design.tcl

# {clock ps}: the latest arrival of each clock's rising edge at a clock pin, measured from the clk_dfi pin.
# A divided clock counts its source latency, so its arrival runs from the same pin.
proc clock_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc offset {values reference} {
  tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $reference)} }]
}

proc summary {values} {
  if {![llength $values]} {
    return -
  }
  format "%.1f / %.1f / %.1f" [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]
}

run_checks clock_tree {
  load_flat_design
  # the search fills in the arrivals that the path iterators read
  report_worst_slack -max
  set corner $::env(CHECK_CORNER)
  set clocks {clk_dfi clk_ctl clk_reg}
  set caps {clk_dfi 595 clk_ctl 714 clk_reg 714}

  # sinks
  # The divider's phase counter is left out: it clocks only the enables of the divider's gates, ahead of
  # the tree, and is timed against them by the clock gating check.
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_clk_div.* $name]} {
      dict set sinks $name $pin
    }
  }
  set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
  if {[llength $srams] != 24} {
    error "[llength $srams] SRAMs found, not 24"
  }
  foreach sram $srams {
    foreach clock_pin {rclk wclk} {
      set pin [get_pins [get_full_name $sram]/$clock_pin]
      dict set sinks [get_full_name $pin] $pin
    }
  }

  # arrivals
  set arrival {}
  set unclocked {}
  dict for {name pin} $sinks {
    set found [clock_arrivals $pin]
    if {[dict size $found] != 1} {
      lappend unclocked $name
      continue
    }
    dict set arrival $name [lindex $found 0] [lindex $found 1]
  }
  check sinks_without_one_clock_$corner [llength $unclocked] 0 [expr {![llength $unclocked]}]
  foreach name [lrange $unclocked 0 9] {
    puts "  $name"
  }

  # insertion delay
  foreach clock $clocks {
    set times {}
    dict for {name found} $arrival {
      if {[dict exists $found $clock]} {
        lappend times [dict get $found $clock]
      }
    }
    if {![llength $times]} {
      error "$clock reaches no sink"
    }
    set latest [tcl::mathfunc::max {*}$times]
    check insertion_${clock}_$corner [ps $latest] [dict get $caps $clock] [expr {$latest <= [dict get $caps $clock]}]
    puts "  [llength $times] sinks"
  }

  # skew within each partition and across the hierarchy
  # Every figure uses the late arrival at each sink, so the 5% derate does not count as skew.
  set partition_times {}
  set top_times {}
  set sram_times {}
  dict for {name found} $arrival {
    set time [lindex $found 1]
    if {[regexp {^(u_chan\d)/} $name -> partition]} {
      dict lappend partition_times $partition $time
    } elseif {[regexp {^u_retry(\d)\.u_ram\d\.u_macro/} $name -> channel]} {
      dict lappend sram_times u_chan$channel $time
    } elseif {[string match u_retry*u_macro/* $name]} {
      error "SRAM $name serves no partition by its name"
    } else {
      lappend top_times $time
    }
  }
  set all_partition_times {}
  foreach partition [lsort [dict keys $partition_times]] {
    set times [dict get $partition_times $partition]
    lappend all_partition_times {*}$times
    set skew [spread $times]
    check skew_${partition}_$corner [ps $skew] 80 [expr {$skew <= 80}]
  }
  if {[dict size $partition_times] != 8} {
    error "sinks found in [dict size $partition_times] partitions, not 8"
  }
  set all_times [dict values [dict map {name found} $arrival { lindex $found 1 }]]
  set skew [spread $all_times]
  check skew_hierarchy_$corner [ps $skew] 100 [expr {$skew <= 100}]

  # top's sinks against the partitions' mean register arrival
  set partition_mean [mean $all_partition_times]
  set worst [offset $top_times $partition_mean]
  check top_registers_from_partition_mean_$corner [ps $worst] 50 [expr {$worst <= 50}]
  foreach partition [lsort [dict keys $sram_times]] {
    set worst [offset [dict get $sram_times $partition] [mean [dict get $partition_times $partition]]]
    check sram_${partition}_from_partition_mean_$corner [ps $worst] 50 [expr {$worst <= 50}]
    puts "ESTIMATE sram_${partition}_from_partition_mean_$corner rests on the SRAM's typical view"
  }

  # crossing flops
  # A crossing is the worst setup path into each flop or SRAM from a flop or SRAM of another functional
  # clock. Its launch and capture clock pins are the crossing flops, and its skew is the capture arrival
  # less the launch arrival. The path lists its pins from the endpoint back, so the launch clock pin
  # follows the startpoint.
  set crossing {}
  foreach launch $clocks {
    foreach capture $clocks {
      if {$launch eq $capture} continue
      set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count 200000 -endpoint_path_count 1]
      set skews {}
      set unmeasured 0
      foreach end $ends {
        if {![$end is_check] || [$end is_gated_clock]} continue
        set pins [[$end path] pins]
        set index [lsearch -exact $pins [get_property $end startpoint]]
        if {$index < 0} {
          incr unmeasured
          continue
        }
        set launch_pin [lindex $pins $index+1]
        set capture_pin [[$end target_clk_path] pin]
        if {$launch_pin eq "" || ![dict exists $sinks [get_full_name $launch_pin]] || ![dict exists $sinks [get_full_name $capture_pin]]} continue
        set launch_found [clock_arrivals $launch_pin]
        set capture_found [clock_arrivals $capture_pin]
        if {![dict exists $launch_found $launch] || ![dict exists $capture_found $capture]} {
          incr unmeasured
          continue
        }
        set launch_time [dict get $launch_found $launch]
        set capture_time [dict get $capture_found $capture]
        lappend skews [expr {$capture_time - $launch_time}]
        foreach {pin clock time} [list $launch_pin $launch $launch_time $capture_pin $capture $capture_time] {
          set name [get_full_name $pin]
          set where [expr {[regexp {^(u_chan\d)/} $name -> partition] ? $partition : "top"}]
          dict set crossing $where $clock $name $time
        }
      }
      check unmeasured_crossings_${launch}_to_${capture}_$corner $unmeasured 0 [expr {!$unmeasured}]
      if {[llength $skews]} {
        set worst [offset $skews 0]
        check skew_${launch}_to_${capture}_$corner [ps $worst] 100 [expr {$worst <= 100}]
        puts "  [llength $skews] crossing paths"
      } else {
        puts "no path from $launch to $capture"
      }
      set count($launch,$capture) [llength $skews]
    }
  }
  set found [expr {min($count(clk_dfi,clk_ctl), $count(clk_ctl,clk_dfi))}]
  check crossings_clk_dfi_clk_ctl_$corner $found 1 [expr {$found >= 1}]

  # divider alignment
  set table [open $::env(CHECK_OUT)/alignment_$corner.txt w]
  foreach partition [lsort [dict keys $partition_times]] {
    set row [list $corner "$partition clock pin loads"]
    foreach clock $clocks {
      set times {}
      set net [get_nets -quiet $partition/$clock]
      if {$net ne ""} {
        foreach pin [get_pins -of_objects $net] {
          if {[get_property $pin direction] eq "input"} {
            set found [clock_arrivals $pin]
            if {[dict exists $found $clock]} {
              lappend times [dict get $found $clock]
            }
          }
        }
      }
      lappend row [summary $times]
    }
    puts $table [join $row "\t"]
  }
  foreach where [lsort [dict keys $crossing]] {
    set row [list $corner "$where crossing flops"]
    foreach clock $clocks {
      set times [expr {[dict exists $crossing $where $clock] ? [dict values [dict get $crossing $where $clock]] : {}}]
      lappend row [summary $times]
    }
    puts $table [join $row "\t"]
  }
  close $table
}
