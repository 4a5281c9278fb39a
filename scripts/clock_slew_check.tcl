source [file dirname [info script]]/flat_design.tcl

proc cell_name {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  get_property [get_cells -of_objects $pin] ref_name
}

run_checks clock_slew {
  load_flat_design
  report_worst_slack -max

  # clock sources
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set sources $source [get_name $clock]
    }
  }

  # each clock's tree, walked flat from its source through the timing graph
  # A walk stops at the source of another clock, so a divider gate's output counts in its own clock only.
  set driver {}
  set sram_nets {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set tree {}
    set queue {}
    dict for {source source_clock} $sources {
      if {$source_clock eq $name} {
        dict set tree $source 1
        lappend queue $source
      }
    }
    for {set index 0} {$index < [llength $queue]} {incr index} {
      set pin [lindex $queue $index]
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          set load [[$edge to] pin]
          if {[dict exists $tree $load] || [dict exists $sources $load] || ![sta::is_clock $load]} continue
          dict set tree $load 1
          lappend queue $load
          if {[$edge role] eq "wire"} {
            dict set driver $load $pin
            if {[cell_name $load] eq "fakeregfile_128x64"} {
              dict set sram_nets $pin 1
            }
          }
        }
        $edges finish
      }
    }
    if {[llength $queue] < 2} {
      error "$name reaches no clock pin"
    }
    dict set trees $name $queue
  }

  # worst slew in each tree, rising or falling
  foreach clock [lsort [dict keys $trees]] {
    set pins [dict get $trees $clock]
    set worst -1
    set over 0
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {$slew > 60} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
    }
    check clock_slew_${clock}_$::tag [ps $worst] 60 [expr {$worst <= 60}]
    puts "  [get_full_name $worst_pin] ([cell_name $worst_pin]), $over of [llength $pins] pins over 60 ps"
    set net_driver [expr {[dict exists $driver $worst_pin] ? [dict get $driver $worst_pin] : $worst_pin}]
    if {[dict exists $sram_nets $net_driver]} {
      puts "ESTIMATE clock_slew_${clock}_$::tag is read on a net to an SRAM clock pin, which has a typical view only"
    }
  }
}
