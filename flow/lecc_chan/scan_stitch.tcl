set ::scan_block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(LECC_SCAN_CHAINS)

# the clock port behind a clock pin's net, through clock gates and buffers
proc clock_port {net} {
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::scan_block "[$inst getName]_$pin"]
  }
  return [$iterm getNet]
}

# the core side of an input port, behind the port buffer where there is one
proc port_input_net {port} {
  set bterm [$::scan_block findBTerm $port]
  if {[$bterm getNet] eq "NULL"} {
    $bterm connect [odb::dbNet_create $::scan_block $port]
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [output_net $inst Y]
    }
  }

  # port buffering skipped the port, which drove nothing before the stitch
  set name "[string map {\[ _ \] {}} $port]_buffer"
  set buffer [odb::dbInst_create $::scan_block [[ord::get_db] findMaster $::env(LECC_PORT_BUFFER_CELL)] $name]
  [$buffer findITerm A] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return [output_net $buffer Y]
}

# drive an output port, or its port buffer, from a net, and drop the tie cell that held it
proc drive_output {port net} {
  set bterm [$::scan_block findBTerm $port]
  set port_net [$bterm getNet]
  set load $bterm
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set load [$inst findITerm A]
    }
  }
  # A port that a tie cell held got no buffer at port buffering, which runs ahead of the stitch.
  if {$load eq $bterm} {
    set name "[string map {\[ _ \] {}} $port]_buffer"
    set buffer [odb::dbInst_create $::scan_block [[ord::get_db] findMaster $::env(LECC_PORT_BUFFER_CELL)] $name]
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    foreach iterm [$port_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net
    return
  }

  set old [$load getNet]
  $load disconnect
  $load connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]]} {
    return
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$old getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  odb::dbNet_destroy $old
}

# scan flops by clock branch and place
set flops {}
foreach inst [$::scan_block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set branch [clock_port [[$inst findITerm CLK] getNet]]
  if {$branch ni {clk_ctl clk_dfi}} {
    error "scan: [$inst getName] is clocked from '$branch', not from clk_ctl or clk_dfi"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $branch [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set flops [lsort -real -decreasing -index 3 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]

# chains in bands from north to south, each through its clk_ctl flops first and then its clk_dfi flops,
# so that it crosses between clock branches at most once, in rows of ten cell rows, alternating east and west
set stripe 2.7
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set top [lindex $band 0 3]
  set order {}
  foreach branch {clk_ctl clk_dfi} {
    set keyed {}
    foreach flop $band {
      lassign $flop inst flop_branch x y
      if {$flop_branch ne $branch} continue
      set row [expr {int(($top - $y) / $stripe)}]
      lappend keyed [list [expr {$row * 1e6 + ($row % 2 ? -$x : $x)}] $flop]
    }
    foreach entry [lsort -real -index 0 $keyed] {
      lappend order [lindex $entry 1]
    }
  }

  set net [port_input_net scan_in\[$chain\]]
  set previous ""
  set latches 0
  foreach flop $order {
    lassign $flop inst branch x y
    if {$previous ne "" && [lindex $previous 1] ne $branch} {
      # lock-up latch on the launching branch's clock: it holds the bit for half a cycle,
      # which covers the skew between the branches
      set launch [lindex $previous 0]
      set flavour [lindex [split [[$launch getMaster] getName] _] end]
      set latch [odb::dbInst_create $::scan_block [$db findMaster DLLx1_ASAP7_75t_$flavour] scan_lockup_$chain]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [output_net $latch Q]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      puts $report "$chain latch [$latch getName]"
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    puts $report "$chain flop [$inst getName] $branch"
    set previous $flop
  }
  drive_output scan_out\[$chain\] $net
  puts "scan: chain $chain has [llength $order] flops and $latches lock-up latches"
}
close $report
