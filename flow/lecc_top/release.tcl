# the port buffers were held for global placement only: sizing and legalisation may move them now
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match dfi_* [$bterm getName]] && ![string match ctl_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} { $inst setPlacementStatus PLACED }
  }
}

source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/scan_enable.tcl
