source [file dirname [info script]]/flat_design.tcl

# {clock {ps pins}}: the latest rising clock path to a pin, per clock, with its arrival from the clk_dfi pin
# and its pins from the pin back to the clock's source
proc clock_paths {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    if {![dict exists $found $clock] || $time > [lindex [dict get $found $clock] 0]} {
      dict set found $clock [list $time [$path pins]]
    }
  }
  $paths finish
  return $found
}

proc arrival {pin clock} {
  set found [clock_paths $pin]
  if {![dict exists $found $clock]} {
    error "$clock does not reach [get_full_name $pin]"
  }
  lindex [dict get $found $clock] 0
}

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  format "%.1f/%.1f/%.1f" [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}

run_checks clock_segments {
  load_flat_design
  # the search fills in the arrivals that the path iterators read
  report_worst_slack -max
  set corner $::env(CHECK_CORNER)
  set clocks {clk_dfi clk_ctl clk_reg}

  # divider gates
  set divider {}
  foreach clock $clocks {
    set gate u_clk_div.u_gate_[string range $clock 4 end].u_icg
    set output [get_pins -quiet $gate/GCLK]
    set input [get_pins -quiet $gate/CLK]
    if {$output eq "" || $input eq ""} {
      error "divider gate $gate not found"
    }
    dict set divider $clock $output
    dict set divider_input $clock $input
  }

  # clock root
  # The root is the output of the last cell ahead of each divider gate that is neither a buffer nor an
  # inverter, which is the clock mux however the tree in front of it was built.
  set root ""
  foreach clock $clocks {
    set found [clock_paths [dict get $divider_input $clock]]
    if {![dict exists $found clk_dfi]} {
      error "clk_dfi does not reach [get_full_name [dict get $divider_input $clock]]"
    }
    set mux ""
    foreach pin [lrange [lindex [dict get $found clk_dfi] 1] 1 end] {
      if {[get_property $pin direction] ne "output"} continue
      set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        set mux $pin
        break
      }
    }
    if {$mux eq ""} {
      error "no clock mux ahead of the $clock divider gate"
    }
    if {$root ne "" && $mux ne $root} {
      error "the divider gates are fed from [get_full_name $root] and [get_full_name $mux]"
    }
    set root $mux
  }
  set root_time [arrival $root clk_dfi]
  puts "clock root [get_full_name $root] ([get_property [get_cells -of_objects $root] ref_name]), [ps $root_time] ps"

  # divider gate and partition pin arrivals
  # A partition pin is a hierarchical pin with no arrival of its own, so its arrival is the earliest at
  # its loads inside the partition. The wire to that load counts in the trunk.
  foreach clock $clocks {
    set gate_time($clock) [arrival [dict get $divider $clock] $clock]
  }
  set partitions [lsort [names [get_cells -filter "ref_name == lecc_chan" *]]]
  set pin_loads {}
  foreach partition $partitions {
    foreach clock {clk_dfi clk_ctl} {
      set times {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/$clock]] {
        if {[get_property $pin direction] ne "input"} continue
        lappend times [arrival $pin $clock]
        dict set pin_loads $pin [list $partition $clock]
      }
      if {![llength $times]} {
        error "no load of $partition/$clock found"
      }
      set pin_time($partition,$clock) [tcl::mathfunc::min {*}$times]

      # last wire of the trunk, from the top's driver into the partition
      set driver ""
      set shared 0
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $partition/$clock]]] {
        if {[get_property $pin is_hierarchical]} {
          incr shared
        } elseif {[get_property $pin direction] eq "output"} {
          set driver $pin
        }
      }
      if {$driver eq ""} {
        error "no driver of $partition/$clock found in the top"
      }
      set pin_wire($partition,$clock) [expr {$pin_time($partition,$clock) - [arrival $driver $clock]}]
      puts "$partition/$clock driven by [get_full_name $driver] with $shared partition pins on its net"

      set gate [get_pins -quiet $partition/u_clock.u_gate_[string range $clock 4 end].u_icg/GCLK]
      if {$gate eq ""} {
        error "channel gate of $partition/$clock not found"
      }
      set channel_gate($partition,$clock) $gate
      set channel_gate_time($partition,$clock) [arrival $gate $clock]
      set behind_gate($partition,$clock) 0
    }
  }

  # sinks, as for the insertion delay, the divider's phase counter left out
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match u_clk_div.* [get_full_name $pin]]} {
      lappend sinks $pin
    }
  }
  set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
  if {![llength $srams]} {
    error "no SRAM found"
  }
  foreach sram $srams {
    lappend sinks [get_pins [get_full_name $sram]/rclk] [get_pins [get_full_name $sram]/wclk]
  }

  # segments of each sink's clock path
  set segments {}
  set network {}
  foreach sink $sinks {
    set name [get_full_name $sink]
    set found [clock_paths $sink]
    if {[dict size $found] != 1} {
      error "$name is reached by [dict size $found] clocks"
    }
    lassign $found clock path
    lassign $path time pins
    foreach pin $pins {
      dict set network $pin 1
    }
    if {[lsearch -exact $pins [dict get $divider $clock]] < 0} {
      error "the $clock path to $name does not pass its divider gate"
    }
    set gate_offset [expr {$time - $gate_time($clock)}]
    set group top
    if {[regexp {^(u_chan\d)/} $name -> partition]} {
      set group partition
      set entry ""
      foreach pin $pins {
        if {[dict exists $pin_loads $pin]} {
          set entry [dict get $pin_loads $pin]
        }
      }
      if {$entry ne [list $partition $clock]} {
        error "the $clock path to $name does not enter through $partition/$clock"
      }
      set inside [expr {$time - $pin_time($partition,$clock)}]
      dict lappend segments $clock,partition,trunk [expr {$pin_time($partition,$clock) - $gate_time($clock)}]
      dict lappend segments $clock,partition,inside $inside
      dict lappend segments $clock,$partition,inside $inside
      if {[lsearch -exact $pins $channel_gate($partition,$clock)] >= 0} {
        incr behind_gate($partition,$clock)
        dict lappend segments $clock,partition,to_channel_gate \
          [expr {$channel_gate_time($partition,$clock) - $pin_time($partition,$clock)}]
        dict lappend segments $clock,partition,after_channel_gate [expr {$time - $channel_gate_time($partition,$clock)}]
      } else {
        dict lappend segments $clock,partition,free $inside
      }
    } else {
      dict lappend segments $clock,top,below_gate $gate_offset
      if {[get_property [get_cells -of_objects $sink] ref_name] eq "fakeregfile_128x64"} {
        set sram_sinks($clock) 1
      }
    }
    dict lappend segments $clock,$group,root $root_time
    dict lappend segments $clock,$group,to_gate [expr {$gate_time($clock) - $root_time}]
    dict lappend segments $clock,$group,total $time
  }

  # Every point is read on the rising edge, so an inverter on a clock path would mix the two edges.
  dict for {pin unused} $network {
    if {[get_property $pin direction] ne "output"} continue
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_inverter]} {
      error "inverting clock path through [get_full_name $pin]"
    }
  }
  foreach partition $partitions {
    foreach clock {clk_dfi clk_ctl} {
      if {!$behind_gate($partition,$clock)} {
        error "no sink behind the channel gate of $partition/$clock"
      }
    }
  }

  # figures, min/mean/max over sinks
  # The top's sinks are balanced to the partitions' registers, so below their divider gate they are held
  # to the trunk and partition budgets together.
  set budgets {
    clk_dfi {root 115 to_gate 25 trunk 195 inside 240 to_channel_gate - after_channel_gate - free - below_gate 435}
    clk_ctl {root 115 to_gate 45 trunk 210 inside 240 to_channel_gate - after_channel_gate - free - below_gate 450}
    clk_reg {root 115 to_gate 45 trunk 210 inside 240 to_channel_gate - after_channel_gate - free - below_gate 450}
  }
  set caps {clk_dfi 595 clk_ctl 714 clk_reg 714}
  foreach clock $clocks {
    foreach group {partition top} {
      if {![dict exists $segments $clock,$group,total]} {
        puts "INFO ${group}_sinks_${clock}_$corner 0 -"
        continue
      }
      puts "INFO ${group}_sinks_${clock}_$corner [llength [dict get $segments $clock,$group,total]] -"
      dict for {segment budget} [dict get $budgets $clock] {
        if {[dict exists $segments $clock,$group,$segment]} {
          puts "INFO ${group}_${segment}_${clock}_$corner [summary [dict get $segments $clock,$group,$segment]] $budget"
        }
      }
      puts "INFO ${group}_total_${clock}_$corner [summary [dict get $segments $clock,$group,total]] [dict get $caps $clock]"
      if {$group eq "top" && [info exists sram_sinks($clock)]} {
        puts "ESTIMATE top_below_gate_${clock}_$corner includes SRAM clock pins, which have a typical view only"
      }
    }
  }
  foreach partition $partitions {
    foreach clock {clk_dfi clk_ctl} {
      puts "INFO pin_${partition}_${clock}_$corner [ps $pin_time($partition,$clock)] -"
      puts "INFO pin_wire_${partition}_${clock}_$corner [ps $pin_wire($partition,$clock)] -"
      puts "INFO channel_gate_${partition}_${clock}_$corner [ps $channel_gate_time($partition,$clock)] -"
      puts "INFO inside_${partition}_${clock}_$corner [summary [dict get $segments $clock,$partition,inside]] 240"
    }
  }

  # The partition segment is a budget of the specification, held at its worst sink.
  foreach clock {clk_dfi clk_ctl} {
    set worst [tcl::mathfunc::max {*}[dict get $segments $clock,partition,inside]]
    check segment_partition_${clock}_$corner [ps $worst] 240 [expr {$worst <= 240}]
  }
}
