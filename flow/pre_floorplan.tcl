# Before the floorplan

source $::env(FLOW_SCRIPTS)/outline.tcl

# Keep the layout revision's tie cells through tie repair
# Tie repair would replace each tie cell with copies at its loads, and the
# open cell of each pair would be lost. flow/post_floorplan.tcl frees them
# again, since global_connect skips cells that are marked do not touch.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {u_csr?u_revision?u_bit*} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    incr kept
  }
}
if {$kept != 8} { utl::error FLW 970 "revision: $kept tie cells, not 8" }
puts "revision: $kept tie cells kept"
