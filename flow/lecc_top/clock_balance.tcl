# The tree builder builds each clock net alone (pre_cts.tcl gives it the list), so the top sinks' trees
# of the divider's three gates and of the SRAM clock gates are not balanced against each other or against
# the trunks. The top's own sinks must meet the partitions' registers (DR-6), so each top branch gets delay
# stages at its root until its mean arrival at the slow corner meets the partitions' mean register
# arrival: their clock pin arrival plus the mean that their timing views give. The whole top-sink tree of
# a gate is first delayed behind its buffer until its latest branch meets the target, and then each earlier
# branch on its own. A branch is the register tree of a divider gate or one SRAM clock gate; the register
# block's clk_reg tree meets the clk_dfi target.

# hooks are sourced inside a procedure, so the arrival file is read at global level
namespace eval :: [list source $::env(CHAN_ABSTRACT_DIR)/lecc_chan_arrival_slow.tcl]

# the path iterator reads arrivals from the last timing update, so timing is brought up to date first
proc lecc_pin_arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrival $clock slow]} {
    utl::error FLW 742 "$pin_name: no slow-corner arrival of $clock, only '$arrival'"
  }
  return [expr {[dict get $arrival $clock slow] * 1e12}]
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
  while {$mean < $target - 15.0} {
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

# the top sinks' buffer of a divider gate: the load of its output that reaches no partition
proc lecc_sink_buffer {gate} {
  set root [[[[ord::get_db_block] findInst $gate] findITerm GCLK] getNet]
  foreach load [$root getITerms] {
    if {[$load isInputSignal] && ![lecc_reaches $load partition]} { return [$load getInst] }
  }
  utl::error FLW 748 "$gate: no top sinks' buffer on [$root getName]"
}

# the latest mean of a gate's branches: its registers and the SRAMs of each of its SRAM clock gates
proc lecc_latest {clock registers sram_groups} {
  set latest {}
  if {$registers} { lappend latest [mean_clock_arrival $clock slow] }
  foreach group $sram_groups { lappend latest [lecc_mean_arrival [lindex $group 1] $clock] }
  return [tcl::mathfunc::max {*}$latest]
}

foreach {clock gate} {clk_dfi u_clk_div.u_gate_dfi.u_icg clk_ctl u_clk_div.u_gate_ctl.u_icg clk_reg u_clk_div.u_gate_reg.u_icg} {
  if {$clock ne "clk_reg"} {
    set pins {}
    foreach partition $partitions { lappend pins $partition/$clock }
    set ::lecc_target($clock) [expr {[lecc_mean_arrival $pins $clock] + $::chan_mean_arrival($clock)}]
  } else {
    set ::lecc_target($clock) $::lecc_target(clk_dfi)
  }
  set target $::lecc_target($clock)

  # branches: the registers, with neither a partition nor a clock gate below, and each SRAM clock gate
  set sink_buffer [lecc_sink_buffer $gate]
  set sink_net [[$sink_buffer findITerm Y] getNet]
  set register_pins {}
  foreach load [$sink_net getITerms] {
    if {![$load isInputSignal] || [lecc_reaches $load gate]} continue
    lappend register_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  set sram_groups {}
  foreach pin [lecc_pins_below $sink_net {ICG*}] {
    set sram_gate [$pin getInst]
    set sram_pins {}
    foreach sram_pin [lecc_pins_below [[$sram_gate findITerm GCLK] getNet] $::env(SRAM_MASTER)] {
      lappend sram_pins "[[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName]"
    }
    if {[llength $sram_pins]} { lappend sram_groups [list $sram_gate $sram_pins] }
  }
  set registers [expr {[llength $register_pins] > 0}]
  utl::info FLW 745 "$clock: [llength $register_pins] register branches and [llength $sram_groups] SRAM clock gates below [$sink_buffer getName]"

  # The whole tree, behind the top sinks' buffer, until its latest branch meets the target. The stages go
  # behind the buffer because the gate's own net is a trunk net, which repair may not touch.
  set tree_pins {}
  foreach load [$sink_net getITerms] {
    if {[$load isInputSignal]} { lappend tree_pins "[[$load getInst] getName]/[[$load getMTerm] getName]" }
  }
  lecc_balance "$clock top sinks" $tree_pins [list lecc_latest $clock $registers $sram_groups] $target

  # then each branch
  if {[llength $register_pins]} {
    lecc_balance "$clock registers" $register_pins [list mean_clock_arrival $clock slow] $target
  }
  foreach group $sram_groups {
    lassign $group sram_gate sram_pins
    lecc_balance [$sram_gate getName] [list "[$sram_gate getName]/CLK"] [list lecc_mean_arrival $sram_pins $clock] $target
  }
}
