set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# every flop becomes its scan twin, SI stays open until the chains are stitched
# the kit's rising-edge flops and scan flops both drive QN only, so the polarity is unchanged
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $name]} continue
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.+)$} $name -> edge drive flavour]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  } else {
    error "scan: [$inst getName] is a $name, which has no scan twin"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

# clock gates from synthesis have their test enable tied low: scan_en opens them, so that shift clocks
# every flop. The RTL's own gates keep scan_mode on SE.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if {$tie_net eq "NULL"} {
    error "scan: clock gate [$inst getName] has SE open"
  }
  set ties {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {![llength $ties]} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy [lindex $ties 0]
    odb::dbNet_destroy $tie_net
  }
  incr opened
}
puts "scan: $opened clock gates opened by scan_en"
