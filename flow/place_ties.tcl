# Tie cells beside their pins

# Put every tie cell beside the pins that it ties
# Tie cells on SRAM pins were left up to 2.3 mm from their pins on run R08,
# and repair does not buffer a tie net, so those pins broke the SRAM's 0.38 ns
# slew limit.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] eq "FIRM"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set x 0
    set y 0
    set loads 0
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set box [$load getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      incr loads
    }
    if {$loads == 0} continue
    $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "ties: $moved tie cells placed beside their pins"

# Stand each revision bit's open tie cell beside the one that drives the bit
set pairs 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_csr.u_revision.u_bit[0-3])_(hi|lo)$} [$inst getName] -> bit level]} continue
  set pin [expr {$level eq "hi" ? "L_HI" : "L_LO"}]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 1} continue
  set other [$block findInst ${bit}_[expr {$level eq "hi" ? "lo" : "hi"}]]
  lassign [$other getLocation] x y
  $inst setLocation [expr {$x + [[$other getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  incr pairs
}
if {$pairs != 4} { utl::error FLW 971 "ties: $pairs revision pairs, not 4" }
puts "ties: $pairs revision tie pairs side by side"
