set script_dir [file dirname [info script]]
set tag $::env(CHECK_MODE)_$::env(CHECK_CORNER)
set failures 0

proc check {name figure limit pass} {
  puts "CHECK $name [expr {$pass ? "PASS" : "FAIL"}] $figure $limit"
  if {!$pass} {
    incr ::failures
  }
}

proc names {objects} {
  lmap object $objects { get_full_name $object }
}

proc ps {value} {
  format %.1f $value
}

proc corner_path {path} {
  string map [list "{corner}" $::env(CHECK_CORNER)] $path
}

# a crash or a missing input ends the session with a failed check of its own
proc run_checks {script body} {
  if {[catch {uplevel #0 $body} message]} {
    puts stderr $message
    check ${script}_$::tag unread - 0
    exit 2
  }
  exit [expr {$::failures ? 1 : 0}]
}

proc load_flat_design {} {
  source $::script_dir/flat_libraries.tcl

  foreach name {TOP_NETLIST CHAN_NETLIST TOP_SPEF CHAN_SPEF} {
    set input($name) [corner_path $::env($name)]
    if {![file readable $input($name)]} {
      error "$name $input($name) is missing"
    }
  }

  # the top and eight copies of the partition
  read_verilog $input(TOP_NETLIST)
  read_verilog $input(CHAN_NETLIST)
  link_design lecc_top

  set partitions [lsort [names [get_cells -filter "ref_name == lecc_chan" *]]]
  if {$partitions ne {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7}} {
    error "partitions found: $partitions"
  }

  # parasitics
  read_spef $input(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $input(CHAN_SPEF)
  }

  # unannotated drivers of nets without loads (spare SRAM bits, unused port bits) are no fault
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [split [sta::redirect_string_end] "\n"]
  set unannotated 0
  set section ""
  foreach line $report {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {$section eq "partially unannotated"} {
      incr unannotated
      continue
    }
    set driver [get_pins -quiet $name]
    set net [expr {$driver ne "" ? [get_nets -quiet -of_objects $driver] : [get_nets -quiet $name]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr unannotated
    }
  }
  if {$section eq ""} {
    error "report_parasitic_annotation gave no count"
  }
  check unannotated_nets_$::tag $unannotated 0 [expr {$unannotated == 0}]

  # the constraints see a built tree, so their port budgets count from the mean arrival, as after the flow's tree
  set ::clock_tree_built 1
  read_sdc constraints/lecc_top_$::env(CHECK_MODE).sdc
  set_propagated_clock [all_clocks]
}
