# The partition's tree is built from its two channel gates down. Each channel gate stands at its clock
# pin, the few free flops of a clock (the gate's enable logic and the write-error sampler) hang on a
# buffer of their own at their centre, and every synthesis clock gate is split into leaf gates of at most
# LECC_LEAF_GATE_FLOPS flops that are near each other. The tree builder then gets only the channel
# gates' outputs and the free buffers' outputs, and sees each leaf gate as one sink, so that a leaf
# gate stands where a leaf buffer would. Route 4's builder grew a tree of two or three levels below
# each of the 123 synthesis gates and delayed the rest to match, 319 ps and 355 ps from the pins.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc lecc_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# split clock pins by location, across the longer side at the median, into groups of at most size
proc lecc_split {iterms size} {
  if {[llength $iterms] <= $size} { return [list $iterms] }
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list [$box xMin] [$box yMin] $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] { lindex $point 2 }]
  set high [lmap point [lrange $sorted $half end] { lindex $point 2 }]
  return [concat [lecc_split $low $size] [lecc_split $high $size]]
}

# channel gates and free flops at the clock pins
set clock_nets {}
foreach {port gate} {clk_dfi u_clock.u_gate_dfi.u_icg clk_ctl u_clock.u_gate_ctl.u_icg} {
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} { utl::error FLW 780 "no channel gate $gate" }
  replace_cell $gate $::env(LECC_CHANNEL_GATE_CELL)
  set free_pins {}
  foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
    if {[get_full_name $pin] ne "$gate/CLK"} { lappend free_pins $pin }
  }

  # the pin's box, and a spot one row inside the core below it
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$core yMax] - 2 * $row_height}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED

  # The free buffer stands at its flops' centre, so that the pin's net carries the long wire to them.
  # Release 1.0 stood it at the pin: clk_ctl's drove 80 um to its one flop, 60.8 ps of slew at the typical
  # corner against 60 ps.
  lassign [lecc_centre [lmap pin $free_pins { sta::sta_to_db_pin $pin }]] free_x free_y
  insert_buffer -buffer_cell $::env(LECC_FREE_BUFFER_CELL) -load_pins $free_pins \
    -buffer_name ${port}_free_buffer -net_name ${port}_free -location [list \
    [expr {double($free_x) / $dbu}] [expr {double($free_y) / $dbu}]]
  # insert_buffer appends a number to the names
  set free_net [[sta::sta_to_db_pin [lindex $free_pins 0]] getNet]
  $free_net rename ${port}_free
  [[$free_net getFirstOutput] getInst] rename ${port}_free_buffer
  $free_net setSigType CLOCK
  lappend clock_nets [[[$inst findITerm GCLK] getNet] getName] [$free_net getName]
  utl::info FLW 781 "$port: gate at the pin, [llength $free_pins] free flops on [$free_net getName]"
}

# leaf gates
set leaf_cell [[ord::get_db] findMaster $::env(LECC_LEAF_GATE_CELL)]
set gates 0
set leaves 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clock.* [$inst getName]]} continue
  incr gates
  set clock_iterm [$inst findITerm GCLK]
  set gated_net [$clock_iterm getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set groups [lecc_split $sinks $::env(LECC_LEAF_GATE_FLOPS)]
  replace_cell [$inst getName] $::env(LECC_LEAF_GATE_CELL)
  set inputs {}
  foreach pin {CLK ENA SE} { dict set inputs $pin [[$inst findITerm $pin] getNet] }

  # the first group stays on the gate, each other group gets a copy of it
  set index 0
  foreach group $groups {
    lassign [lecc_centre $group] x y
    if {$index == 0} {
      set leaf $inst
    } else {
      set leaf [odb::dbInst_create $block $leaf_cell "[$inst getName]_leaf$index"]
      dict for {pin net} $inputs { [$leaf findITerm $pin] connect $net }
      set net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
      $net setSigType CLOCK
      [$leaf findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
    }
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    incr index
    incr leaves
  }
}
utl::info FLW 782 "$gates synthesis clock gates as $leaves leaf gates of at most $::env(LECC_LEAF_GATE_FLOPS) flops"

# new cells stand where they were put, over others, until the builder's detailed placement
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
utl::info FLW 783 "tree builder nets: $clock_nets"
