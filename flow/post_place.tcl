# After detailed placement

source $::env(FLOW_SCRIPTS)/place_ties.tcl
detailed_placement

# Fix and keep the revision ties where they stand
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_csr?u_revision?u_bit*} [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}

# Repair setup on ideal clocks, so that the tree starts from a placement near closure
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# Connect the supplies of the cells that placement and repair added
global_connect
