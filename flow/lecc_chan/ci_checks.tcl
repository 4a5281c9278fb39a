source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set ::failures 0

proc fail {message} {
  incr ::failures
  puts "CHECK FAIL: $message"
}

# a query in the constraints that finds nothing stops the reading
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::all_$command
  proc ::$command {args} [format {
    set found [::all_%1$s {*}$args]
    if {![llength $found]} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $command]
}

# constraints as signoff reads them
set mode $::env(LECC_CHECK_MODE)
unset -nocomplain ::env(LECC_TEST_PINS_FREE)
set sdc [expr {$mode eq "shift" ? $::env(LECC_SHIFT_SDC) : $::env(LECC_FUNC_SDC)}]
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# in shift the clock gates' test enable is held at 1, and OpenSTA then passes no edge through them,
# so endpoints are judged in the functional mode only
if {$mode eq "func"} {
  set report $::env(REPORTS_DIR)/ci_unconstrained_$mode.txt
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set file [open $report]
  set found [read $file]
  close $file
  if {[string trim $found] ne ""} {
    puts $found
    fail "unconstrained or unclocked endpoints in $mode, listed in $report"
  }
}

# macros: placed, inside the core, on the manufacturing grid, overlapping nothing
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fail "macro [$inst getName] is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
puts "macros: [llength $macros]"
if {[catch {check_placement -verbose} message]} {
  fail "placement is illegal: $message"
}

# supplies: every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}

if {$::failures} {
  puts "ci_checks $mode: FAIL, $::failures checks"
  exit 1
}
puts "ci_checks $mode: PASS"
