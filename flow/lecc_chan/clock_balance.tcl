# Every branch at a channel gate's output or a free buffer's output gets delay stages at its head until
# the mean arrival of its registers at the slow corner meets the latest branch's, of either clock, so
# that clk_dfi and clk_ctl leave the tree at one insertion. The builder balances a net's register tree
# and its leaf gates' tree only coarsely, and the free flops stand on a tree of their own.
set block [ord::get_db_block]

# the register arrivals as the sign-off's constraints read them
source /opt/signoff/sdc.tcl

# register clock pins below a load pin, through buffers and leaf gates
proc lecc_registers_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match ICG* $master] && ![string match HB* $master]} {
    return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
  }
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} { lappend pins {*}[lecc_registers_below $load] }
    }
  }
  return $pins
}

proc lecc_latencies {} {
  set found {}
  dict for {clock by_pin} [::clock_arrival::latencies] {
    dict for {pin corners} $by_pin {
      # keyed by the database's names, in which brackets are escaped
      set iterm [sta::sta_to_db_pin $pin]
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $corners slow]} { dict set found $name [expr {[dict get $corners slow] * 1e12}] }
    }
  }
  return $found
}

proc lecc_mean {latencies pins} {
  set values {}
  foreach pin $pins {
    if {[dict exists $latencies $pin]} { lappend values [dict get $latencies $pin] }
  }
  if {![llength $values]} { return "" }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# branches: a load of a channel gate's or free buffer's output, with the registers below it
set heads {}
foreach name {u_clock.u_gate_dfi.u_icg u_clock.u_gate_ctl.u_icg} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 790 "no channel gate $name" }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} { lappend heads [list [[$load getInst] getName]/[[$load getMTerm] getName] [lecc_registers_below $load]] }
  }
}

# a free buffer's few flops are one branch, delayed ahead of the buffer
foreach name {clk_dfi_free_buffer clk_ctl_free_buffer} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 790 "no free buffer $name" }
  lappend heads [list $name/A [lecc_registers_below [$inst findITerm A]]]
}

# The target is the latest branch at the start. A stage at one head loads the channel gate's net and
# moves its other branches too, so the heads are measured again after each pass.
estimate_parasitics -placement
set latencies [lecc_latencies]
set target 0.0
set index 0
set labelled {}
foreach head $heads {
  lassign $head pin registers
  set mean [lecc_mean $latencies $registers]
  if {$mean eq ""} { utl::error FLW 791 "branch at $pin reaches no timed register" }
  set target [expr {max($target, $mean)}]
  lappend labelled [list $pin $registers clock_balance_$index 0]
  incr index
}
set heads $labelled
utl::info FLW 792 [format "%d branches, target %.1f ps" [llength $heads] $target]

set balanced 0
for {set pass 1} {$pass <= 3 && !$balanced} {incr pass} {
  set balanced 1
  set next {}
  foreach head $heads {
    lassign $head pin registers label stages
    set mean [lecc_mean $latencies $registers]
    set stage_delay 0.0
    while {$mean < $target - $::env(LECC_BALANCE_TOLERANCE)} {
      set balanced 0
      if {$stages >= 24} { utl::error FLW 793 "$label: still [format %.1f [expr {$target - $mean}]] ps early after $stages stages" }
      # stages are added several at once from the delay that the first one gave
      set count [expr {$stage_delay > 0 ? max(1, int(0.7 * ($target - $mean) / $stage_delay)) : 1}]
      for {set i 0} {$i < $count} {incr i} {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set box [$inst getBBox]
        insert_buffer -buffer_cell $::env(LECC_BALANCE_CELL) -load_pins [get_pins $pin] \
          -buffer_name ${label}_$stages -net_name ${label}_${stages}_net \
          -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        [$iterm getNet] setSigType CLOCK
        set pin "[[[[$iterm getNet] getFirstOutput] getInst] getName]/A"
        incr stages
      }
      estimate_parasitics -placement
      set last $mean
      set latencies [lecc_latencies]
      set mean [lecc_mean $latencies $registers]
      if {$mean <= $last} { utl::error FLW 794 "$label: a delay stage gave no delay" }
      set stage_delay [expr {($mean - $last) / $count}]
    }
    lappend next [list $pin $registers $label $stages]
    utl::info FLW 795 [format "pass %d, %s: %d registers, mean %.1f ps, %d stages" $pass $label [llength $registers] $mean $stages]
  }
  set heads $next
  set latencies [lecc_latencies]
}
if {!$balanced} { utl::error FLW 796 "clock branches still apart after three passes" }
