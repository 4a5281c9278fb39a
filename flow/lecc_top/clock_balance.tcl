# The tree builder balances no branch against the partitions' own trees, so the top's register branches
# leave the divider about one partition tree ahead of the partitions' registers. Each branch gets delay
# stages at its root until the mean arrival of the top's registers at the slow corner meets the partitions'
# mean register arrival: their clock pin arrival plus the mean that their timing views give.
source $::env(CHAN_ABSTRACT_DIR)/lecc_chan_arrival_slow.tcl

proc lecc_pin_arrival {pin_name clock} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise 1]
  return [expr {[dict get $arrival $clock slow] * 1e12}]
}

# loads of a clock net, and whether a partition clock pin lies below each
proc lecc_reaches_partition {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} { return 0 }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} continue
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [lecc_reaches_partition $load]} { return 1 }
    }
  }
  return 0
}

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lecc_chan"} { lappend partitions [$inst getName] }
}

foreach {clock gate} {clk_dfi u_clk_div.u_gate_dfi.u_icg clk_ctl u_clk_div.u_gate_ctl.u_icg} {
  set root [[[$block findInst $gate] findITerm GCLK] getNet]
  set branch_pins {}
  foreach load [$root getITerms] {
    if {![$load isInputSignal]} continue
    if {![lecc_reaches_partition $load]} {
      lappend branch_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"
    }
  }
  if {![llength $branch_pins]} { utl::error FLW 740 "$clock: no register branch at $gate" }

  set pin_sum 0.0
  foreach partition $partitions { set pin_sum [expr {$pin_sum + [lecc_pin_arrival $partition/$clock $clock]}] }
  set target [expr {$pin_sum / [llength $partitions] + $::chan_mean_arrival($clock)}]

  set stages 0
  while {1} {
    set mean [mean_clock_arrival $clock slow]
    utl::info FLW 741 [format "%s: top register mean %.1f ps, partition register mean %.1f ps, %d delay stages" \
      $clock $mean $target $stages]
    if {$mean > $target - 15.0 || $stages >= 40} break
    set net_name "${clock}_balance_$stages"
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_CELL) -load_pins [get_pins $branch_pins] \
      -buffer_name "${clock}_balance_buf_$stages" -net_name $net_name
    [$block findNet $net_name] setSigType CLOCK
    set branch_pins "${clock}_balance_buf_$stages/A"
    estimate_parasitics -placement
    incr stages
  }
}
