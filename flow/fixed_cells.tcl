# Fixed cells

# Fix the spares, port cells and revision ties again
# Repair and the antenna diodes' legalization leave some of them PLACED at
# their own sites (spare flops and north output buffers on run R14's first
# release run), and a later fix must find them fixed.
set block [ord::get_db_block]
set fixed 0
set kept {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] { lappend kept [$iterm getInst] }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match u_csr/u_revision.* [$inst getName]]} { lappend kept $inst }
}
foreach inst $kept {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "fixed_cells: $fixed of [llength $kept] spare, port and revision cells fixed again"
