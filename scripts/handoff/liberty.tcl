set level $::env(HANDOFF_LEVEL)
set corner $::env(CHECK_CORNER)
set view $::env(HANDOFF_LIBERTY)
set min_view [expr {[info exists ::env(HANDOFF_LIBERTY_MIN)] ? $::env(HANDOFF_LIBERTY_MIN) : ""}]
set netlist $::env(HANDOFF_NETLIST)
set work $::env(HANDOFF_WORK)
set failures 0

proc check {name figure limit pass} {
  puts "CHECK $name [expr {$pass ? "PASS" : "FAIL"}] $figure $limit"
  if {!$pass} {
    incr ::failures
  }
}

# ports of the level's own module in the netlist, as {direction range name}
proc netlist_ports {netlist level} {
  set ports {}
  set inside 0
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp "^module $level " $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {$inside && [regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\(|endmodule)} $line]} {
      break
    }
  }
  close $file
  if {![llength $ports]} {
    error "$netlist: no ports of module $level"
  }
  return $ports
}

# a wrapper that instantiates the view with every port of the netlist
proc write_wrapper {ports level path} {
  set file [open $path w]
  puts $file "module handoff_wrapper ([join [lmap port $ports { lindex $port 2 }] ", "]);"
  foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction $range $name;"
  }
  set connections [lmap port $ports { format ".%s(%s)" [lindex $port 2] [lindex $port 2] }]
  puts $file "  $level view ([join $connections ", "]);"
  puts $file "endmodule"
  close $file
}

proc main {} {
  global level corner view min_view netlist work

  # the view of the latest arrivals, and the min view, which STA reads for the earliest
  foreach {file library flag} [list $view ${level}_$corner {} $min_view ${level}_${corner}_min -min] {
    if {![file readable $file]} {
      error "$file is missing"
    }
    read_liberty {*}$flag $file
    if {[get_libs -quiet $library] eq ""} {
      error "$file holds no library $library"
    }
    if {[get_lib_cells -quiet $library/$level] eq ""} {
      error "$file holds no cell $level"
    }
  }

  set ports [netlist_ports $netlist $level]
  file mkdir $work
  set wrapper $work/wrapper_${level}_$corner.v
  write_wrapper $ports $level $wrapper
  read_verilog $wrapper
  link_design handoff_wrapper

  # every port bit of the netlist is a pin of the view, in the same direction, and the view has no other
  set wrong 0
  set bits 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    incr bits
    set pin [get_pins -quiet view/$name]
    if {$pin eq "" || [get_property $pin direction] ne [get_property $port direction]} {
      puts "  port $name: [expr {$pin eq "" ? "no pin on the view" : "direction [get_property $pin direction] on the view"}]"
      incr wrong
    }
  }
  # the supply pins of the view have no port in the netlist
  set pins [llength [get_pins view/*]]
  set supplies [llength [get_pins -quiet {view/VDD view/VSS}]]
  check liberty_pins_${level}_$corner $wrong 0 [expr {$wrong == 0 && $pins == $bits + $supplies}]
  puts "$level $corner: $bits netlist port bits, $pins view pins of which $supplies supply pins"

  # inputs with a setup arc and the clock pins of those arcs, for the comparison with the layout
  set text [read [set file [open $view]]][close $file]
  set checked {}
  set related {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    regexp {related_pin : "([^"]+)"} $line -> clock_pin
    if {![regexp {timing_type : setup_} $line]} continue
    if {[lindex $checked end] ne $pin} {
      lappend checked $pin
    }
    if {![dict exists $related $pin] || $clock_pin ni [dict get $related $pin]} {
      dict lappend related $pin $clock_pin
    }
  }
  set file [open $work/setup_${level}_$corner.txt w]
  puts $file [join $checked "\n"]
  close $file

  # clock insertion of the final trees
  set clock_paths [regexp -all {timing_type : max_clock_tree_path} $text]
  check liberty_clock_insertion_${level}_$corner $clock_paths 1 [expr {$clock_paths >= 1}]

  # Arrivals at the outputs from a rising edge at the view's clock pins, at each load of HANDOFF_LOADS:
  # the latest from the view, the earliest from the min view. The clocks are propagated, or the view's
  # clock insertion is taken off its clock-to-output arcs.
  foreach clock [lsort -unique [regexp -all -inline {related_pin : "[^"]+"} $text]] {
    regexp {"([^"]+)"} $clock -> name
    create_clock -name $name -period 1000 [get_ports $name]
  }
  set_propagated_clock [all_clocks]
  set table [open $work/model_${level}_$corner.txt w]
  set timed 0
  foreach load $::env(HANDOFF_LOADS) {
    set_load $load [all_outputs]
    sta::worst_slack_cmd max
    foreach port [all_outputs] {
      set pin [get_pins view/[get_full_name $port]]
      set values [lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        get_property $pin $property
      }]
      if {[lsearch -regexp $values {^-?[0-9.e+-]+$}] < 0} continue
      puts $table "$load [get_full_name $port] $values"
      incr timed
    }
  }
  close $table
  check liberty_output_arcs_${level}_$corner $timed 1 [expr {$timed >= 1}]

  # Setup and hold of each input against a rising edge at its arc's clock pin. The input is launched at 0
  # on that clock, so the setup is the period less the setup slack and the hold is the hold slack negated.
  # An input without a hold arc (the resets) has a dash there, and one with arcs to two clock pins gets
  # the larger of each.
  dict for {name clock_pins} $related {
    set_input_delay 0 -clock [get_clocks [lindex $clock_pins 0]] [get_ports $name]
  }
  set table [open $work/constraints_${level}_$corner.txt w]
  dict for {name clock_pins} $related {
    set pin [sta::get_port_pin [get_ports $name]]
    set values [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} offset {1000 1000 0 0} {
      set slack [get_property $pin $property]
      expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.3f [expr {$offset - $slack}]] : "-"}
    }]
    puts $table "$name [join $clock_pins ,] $values"
  }
  close $table
  check liberty_input_arcs_${level}_$corner [dict size $related] 1 [expr {[dict size $related] >= 1}]
}

if {[catch main message]} {
  puts stderr $message
  check liberty_read_${level}_$corner unread - 0
  exit 2
}
exit [expr {$failures ? 1 : 0}]
