# The tree builder builds each clock net alone (pre_cts.tcl gives it the list), so the top sinks' trees
# are not balanced against each other or against the trunks. The top's own sinks must lie within 50 ps of
# the partitions' mean register arrival (DR-6), so each top branch gets delay stages at its root until its
# mean arrival meets that mean. Both are read as the project's clock checks read them: the late arrival of
# the rising edge at the slow corner, counted from the clk_dfi pin, with a divided clock's source latency.
# The partitions' mean is one target for the three clocks: the mean over every partition register of its
# clock pin's late arrival plus the late mean that the partition's views give for its clock, weighted by
# the views' register counts. (Arrivals midway between early and late, the port budgets' measure, put the
# divided clocks' sinks some 20 to 40 ps later at the top than at the partitions' pins when read late.)
# clock_trunk.tcl gives each divider gate sink buffers: one per retry unit on the trunk over its partition,
# and one at the gate for the rest. The whole tree behind each sink buffer is first delayed until its
# latest branch meets the target, and then each earlier branch on its own. A branch is the registers below
# a sink buffer or one SRAM clock gate. A mean ends within LECC_BALANCE_TOLERANCE below the target.

# hooks are sourced inside a procedure, so the arrival file is read at global level
namespace eval :: [list source $::env(CHAN_ABSTRACT_DIR)/lecc_chan_arrival_slow.tcl]

# the path iterator reads arrivals from the last timing update, so timing is brought up to date first
proc lecc_pin_arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set late [::clock_arrival::edges $vertex rise max]
  set key [list $clock slow rise]
  if {![dict exists $late $key]} {
    utl::error FLW 742 "$pin_name: no late rising slow-corner arrival of $clock, only '$late'"
  }
  return [expr {[dict get $late $key] * 1e12}]
}

proc lecc_mean_arrival {pins clock} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [lecc_pin_arrival $pin $clock]}] }
  return [expr {$sum / [llength $pins]}]
}

# whether a partition clock pin or a clock gate lies below a load of a clock net
proc lecc_reaches {iterm what} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {$what eq "partition" && [$master isBlock] && [$master getName] eq "lecc_chan"} { return 1 }
  if {$what eq "gate" && [string match {ICG*} [$master getName]]} { return 1 }
  if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} { return 0 }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [lecc_reaches $load $what]} { return 1 }
    }
  }
  return 0
}

# the input pins below a net, through the tree's buffers, whose cells' masters match a pattern
proc lecc_pins_below {net pattern} {
  set pins {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match $pattern $master]} {
      lappend pins $load
    } elseif {[string match {BUF*} $master] || [string match {INV*} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[lecc_pins_below [$output getNet] $pattern]
        }
      }
    }
  }
  return $pins
}

# Delay stages ahead of the given load pins until measure (a command returning ps) reaches the target,
# less a tolerance. Stages are added several at once from the delay that the first one gave.
proc lecc_balance {label load_pins measure target} {
  set block [ord::get_db_block]
  set mean [{*}$measure]
  set stages 0
  set stage_delay 0.0
  while {$mean < $target - $::env(LECC_BALANCE_TOLERANCE)} {
    if {$stages >= 60} { utl::error FLW 743 "$label: still [format %.1f [expr {$target - $mean}]] ps early after $stages stages" }
    # about two thirds of the stages still wanting, so that the mean closes on the target from below
    set count [expr {$stage_delay > 0 ? max(1, int(0.65 * ($target - $mean) / $stage_delay)) : 1}]
    for {set i 0} {$i < $count} {incr i} {
      set name "[string map {. _ / _ { } _} $label]_balance_$stages"
      insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins [get_pins $load_pins] \
        -buffer_name ${name}_buf -net_name ${name}_net
      # insert_buffer appends a number to the names, so the new stage is found from a load pin's net
      set first [lindex $load_pins 0]
      set slash [string last / $first]
      set iterm [[$block findInst [string range $first 0 [expr {$slash - 1}]]] findITerm [string range $first [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      $net setSigType CLOCK
      set buffer [[$net getFirstOutput] getInst]
      set load_pins [$buffer getName]/A
      incr stages
    }
    estimate_parasitics -placement
    set last $mean
    set mean [{*}$measure]
    if {$mean <= $last} { utl::error FLW 744 "$label: a delay stage gave no delay" }
    set stage_delay [expr {($mean - $last) / $count}]
  }
  utl::info FLW 741 [format "%s: mean %.1f ps against the partitions' register mean %.1f ps, %d delay stages" \
    $label $mean $target $stages]
}

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lecc_chan"} { lappend partitions [$inst getName] }
}
estimate_parasitics -placement

# the sink buffers of a divider gate's clock, which clock_trunk.tcl names after the clock
proc lecc_sink_buffers {clock} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match ${clock}_*_sinks_copy* $name]} {
      utl::error FLW 747 "$name: the slew copy of a sink buffer would take sinks from behind its balance stages"
    }
    if {[string match ${clock}_top_sinks $name] || [regexp "^${clock}_u_chan\[0-9\]+_sinks\$" $name]} {
      lappend found $inst
    }
  }
  if {![llength $found]} { utl::error FLW 748 "$clock: no sink buffers" }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# the latest mean of a sink buffer's branches: its registers and the SRAMs of each of its SRAM clock gates
proc lecc_latest {clock register_pins sram_groups} {
  set latest {}
  if {[llength $register_pins]} { lappend latest [lecc_mean_arrival $register_pins $clock] }
  foreach group $sram_groups { lappend latest [lecc_mean_arrival [lindex $group 1] $clock] }
  return [tcl::mathfunc::max {*}$latest]
}

# the register clock pins below a net, through the tree's buffers, that no clock gate is between
proc lecc_register_pins {net} {
  set pins {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match {ICG*} $master]} continue
    if {[string match {BUF*} $master] || [string match {INV*} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[lecc_register_pins [$output getNet]]
        }
      }
    } else {
      lappend pins "[$inst getName]/[[$load getMTerm] getName]"
    }
  }
  return $pins
}

# the partitions' mean register arrival, late, over both of their clocks
set sum 0.0
set registers 0
foreach clock {clk_dfi clk_ctl} {
  foreach name [list chan_late_arrival($clock) chan_registers($clock)] {
    if {![info exists ::$name]} { utl::error FLW 779 "the partition's arrival file has no $name" }
  }
  set pins {}
  foreach partition $partitions { lappend pins $partition/$clock }
  set mean [expr {[lecc_mean_arrival $pins $clock] + $::chan_late_arrival($clock)}]
  utl::info FLW 788 [format "%s: partitions' mean late register arrival %.1f ps over %d registers each" \
    $clock $mean $::chan_registers($clock)]
  set sum [expr {$sum + $::chan_registers($clock) * $mean}]
  incr registers $::chan_registers($clock)
}
set target [expr {$sum / $registers}]

foreach clock {clk_dfi clk_ctl clk_reg} {

  foreach sink_buffer [lecc_sink_buffers $clock] {
    set label [regsub {_sinks$} [$sink_buffer getName] { sinks}]
    set sink_net [[$sink_buffer findITerm Y] getNet]
    set register_pins [lecc_register_pins $sink_net]
    set sram_groups {}
    foreach pin [lecc_pins_below $sink_net {ICG*}] {
      set sram_gate [$pin getInst]
      set sram_pins {}
      foreach sram_pin [lecc_pins_below [[$sram_gate findITerm GCLK] getNet] $::env(SRAM_MASTER)] {
        lappend sram_pins "[[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]"
      }
      if {[llength $sram_pins]} { lappend sram_groups [list $sram_gate $sram_pins] }
    }
    if {![llength $register_pins] && ![llength $sram_groups]} { utl::error FLW 749 "[$sink_buffer getName]: no register or SRAM below" }
    utl::info FLW 745 "$label: [llength $register_pins] registers and [llength $sram_groups] SRAM clock gates"

    # the loads of the sink net, and those of them that head trees of registers alone
    set tree_pins {}
    set register_loads {}
    foreach load [$sink_net getITerms] {
      if {![$load isInputSignal]} continue
      set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
      lappend tree_pins $pin
      if {![lecc_reaches $load gate]} { lappend register_loads $pin }
    }

    # The whole tree, behind the sink buffer, until its latest branch meets the target. The stages go
    # behind the buffer because the net ahead of it is a trunk net, which repair may not touch.
    lecc_balance $label $tree_pins [list lecc_latest $clock $register_pins $sram_groups] $target

    # then each branch: the registers where the builder gave them trees of their own, each SRAM gate at
    # its clock pin
    if {[llength $register_loads] && [llength $register_loads] < [llength $tree_pins]} {
      lecc_balance "$label registers" $register_loads [list lecc_mean_arrival $register_pins $clock] $target
    }
    foreach group $sram_groups {
      lassign $group sram_gate sram_pins
      lecc_balance [$sram_gate getName] [list "[$sram_gate getName]/CLK"] [list lecc_mean_arrival $sram_pins $clock] $target
    }
  }
}
