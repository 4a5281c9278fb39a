# Renames the scan enable buffers of a routed top built before scan_enable.tcl named them apart from their
# nets, to the names that the script now gives, and writes the final database, DEF, netlist and SPEF again.
# Nothing is placed or routed.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^scan_enable_\d+_\d+$} $name]} continue
  if {[$block findNet $name] eq "NULL"} continue
  $inst rename ${name}_buffer
  incr renamed
}
puts "renamed $renamed scan enable buffers"
if {$renamed == 0} {
  utl::error FLW 770 "no scan enable buffer shares its net's name"
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
