# After the floorplan

# Free the revision ties for the grid's global_connect
# flow/post_place.tcl fixes and keeps them once they stand in pairs.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_csr?u_revision?u_bit*} [$inst getName]]} continue
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
  }
}

source $::env(FLOW_SCRIPTS)/scan_replace.tcl
source $::env(FLOW_SCRIPTS)/pins.tcl
source $::env(FLOW_SCRIPTS)/regions.tcl
