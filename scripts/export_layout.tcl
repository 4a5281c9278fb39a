set ::env(CHECK_CORNER) slow
source [file dirname [info script]]/flat_libraries.tcl
read_db $::env(LAYOUT_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A cell named like a net (the scan enable buffers) makes the SPEF's internal nodes of that net read as
# pins of the cell, so the copy written here renames such cells.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
  }
}

# netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LAYOUT_OUT).v

# placement parasitics, for a database that has no extraction yet
estimate_parasitics -placement -spef_file $::env(LAYOUT_OUT).spef
