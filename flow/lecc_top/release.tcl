# the PHY port buffers were held for global placement only: sizing and legalisation may move them now
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match dfi_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} { $inst setPlacementStatus PLACED }
  }
}
