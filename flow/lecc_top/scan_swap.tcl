# every flop becomes a scan flop of the same drive (ASAP7 SDFH, QN only), except the reset synchronisers,
# whose first stage must not be a chain's end; SI stays open until the chains are stitched after placement
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { utl::error FLW 730 "no scan_en net" }

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE_INSTANCES) {
    if {[string match $pattern [$inst getName]]} { set excluded 1 }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} { utl::error FLW 731 "no SDFHx${drive}_ASAP7_75t_$flavour" }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^DFFHQNx} [[$inst getMaster] getName]]} {
    utl::error FLW 732 "[$inst getName] is a [[$inst getMaster] getName], which has no scan twin"
  }
}
utl::info FLW 733 "$swapped flops swapped to scan flops, $kept reset synchroniser flops kept"
