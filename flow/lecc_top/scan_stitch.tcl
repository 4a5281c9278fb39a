# the top's own chains, stitched by location after global placement as in the partition, on top scan
# ports from SCAN_FIRST_CHAIN on. The partitions' chains reach their own scan ports through the RTL.
set ::scan_block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(LECC_SCAN_CHAINS)
set first $::env(SCAN_FIRST_CHAIN)

# the clock branch of a clock pin: the divider gate that its clock passes, or the root for the divider's
# own registers, which the clock mux drives
proc clock_branch {net} {
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return root }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[string match $::env(SCAN_BRANCH_GATES) [$driver getName]]} { return [$driver getName] }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return root
    }
  }
  return root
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
  if {$bterm eq "NULL"} { error "scan: no port $port" }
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
  # buffer_ports skipped the port, which drove nothing before stitching
  set buffer [odb::dbInst_create $::scan_block [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)] input_[string map {[ _ ] {}} $port]]
  [$buffer findITerm A] connect $net
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMax] [$box yMin]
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

# scan flops by place, west to east; the reset synchronizers stayed plain flops
set flops {}
foreach inst [$::scan_block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set branch [clock_branch [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $branch [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {[llength $flops] == 0} { error "scan: no scan flop" }
foreach flop $flops {
  if {[lindex $flop 1] eq "root"} { error "scan: [[lindex $flop 0] getName] is clocked at the clock root" }
}
set flops [lsort -real -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]

# each chain takes a stretch of the band from west to east and runs through its branches one after the
# other, so that it crosses between branches only there. Within a branch it snakes over columns 5.4 um wide.
set stripe 5.4
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set stretch [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set west [lindex $stretch 0 2]
  set branches [lsort -unique [lmap flop $stretch { lindex $flop 1 }]]
  set order {}
  foreach branch $branches {
    set keyed {}
    foreach flop $stretch {
      lassign $flop inst flop_branch x y
      if {$flop_branch ne $branch} continue
      set column [expr {int(($x - $west) / $stripe)}]
      lappend keyed [list [expr {$column * 1e6 + ($column % 2 ? -$y : $y)}] $flop]
    }
    foreach entry [lsort -real -index 0 $keyed] {
      lappend order [lindex $entry 1]
    }
  }

  set port [expr {$first + $chain}]
  set net [port_input_net scan_in\[$port\]]
  set previous ""
  set latches 0
  foreach flop $order {
    lassign $flop inst branch x y
    if {$previous ne "" && [lindex $previous 1] ne $branch} {
      # lock-up latch on the launching branch's clock: it holds the bit for half a cycle,
      # which covers the skew between the branches
      set launch [lindex $previous 0]
      set flavour [lindex [split [[$launch getMaster] getName] _] end]
      set latch [odb::dbInst_create $::scan_block [$db findMaster DLLx1_ASAP7_75t_$flavour] scan_lockup_${port}_$latches]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [output_net $latch Q]
      $latch setLocation {*}[$launch getLocation]
      $latch setPlacementStatus PLACED
      puts $report "$port latch [$latch getName]"
      incr latches
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    puts $report "$port flop [$inst getName] $branch"
    set previous $flop
  }
  drive_output scan_out\[$port\] $net
  utl::info FLW 760 "scan chain $port: [llength $order] flops over [llength $branches] clock branches, $latches lock-up latches"
}
close $report
