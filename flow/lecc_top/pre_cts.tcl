# the platform's clock wire estimate is 51 ohm/um, while the trunks are routed on M5 to M7
set_wire_rc -clock -layer M5

# Synthesis gave the clock mux a single-strength RVT gate (83 ps at the slow corner in the first tree).
# Each logic cell between the clock ports and the divider gates takes the strongest SLVT cell of its function.
proc lecc_strongest {master} {
  if {![regexp {^(.*)x[0-9p]+_ASAP7_75t_[RLS]+$} $master -> function]} { return "" }
  foreach size {x2 x1} {
    set name ${function}${size}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $name] ne "NULL"} { return $name }
  }
  return ""
}
set pending {}
foreach gate {u_clk_div.u_gate_dfi.u_icg u_clk_div.u_gate_ctl.u_icg u_clk_div.u_gate_reg.u_icg} {
  lappend pending [[[ord::get_db_block] findInst $gate] findITerm CLK]
}
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending iterm]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[dict exists $seen [$inst getName]]} continue
  dict set seen [$inst getName] 1
  set master [[$inst getMaster] getName]
  if {![string match {BUF*} $master] && ![string match {ICG*} $master]} {
    set strong [lecc_strongest $master]
    if {$strong ne "" && $strong ne $master} {
      replace_cell [$inst getName] $strong
      utl::info FLW 724 "clock root cell [$inst getName]: $master to $strong"
    }
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending $input }
  }
}

# the divider's three gates take the SLVT gate of their size, and stay identical
foreach gate {u_clk_div.u_gate_dfi.u_icg u_clk_div.u_gate_ctl.u_icg u_clk_div.u_gate_reg.u_icg} {
  set master [[[[ord::get_db_block] findInst $gate] getMaster] getName]
  set fast [regsub {_ASAP7_75t_[RLS]+$} $master _ASAP7_75t_SL]
  if {$fast ne $master} {
    replace_cell $gate $fast
    utl::info FLW 726 "divider gate $gate: $master to $fast"
  }
}

source $::env(TOP_FLOW_DIR)/clock_trunk.tcl

# The builder gets the top sinks' net of each divider gate and the output of every other clock gate as
# trees of their own, and never a trunk net, which it would buffer again. A gate's output left off the
# list gets no tree. Balancing across the gates and to the partitions' registers is done by
# clock_balance.tcl.
set clock_nets $::clock_sink_nets
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {ICG*} [[$inst getMaster] getName]] || [string match u_clk_div.* [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} { lappend clock_nets [$net getName] }
}
utl::info FLW 725 "[llength $clock_nets] clock nets for the tree builder"
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
