# Read-data registers

source $::env(RESULTS_DIR)/floorplan.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Place each read-data register beside its macro's output pin, on the first
# rows past the halo, so that the access path carries little more than the
# halo's wire. Alternate bits take alternate rows, so neighbours never overlap.
set halo [expr {round($::floorplan(halo) * $micron)}]
set site [expr {round(0.48 * $micron)}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  regexp {^([^./]+)} [$macro getName] -> wrapper
  set box [$macro getBBox]
  set nearest {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
    if {[$macro getOrient] eq "R0" && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend nearest [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {[$macro getOrient] eq "MX" && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend nearest [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  set nearest [lsort -integer -index 0 $nearest]
  if {[llength $nearest] < 2} { utl::error FLW 941 "read registers: no rows beside the pin edge of $wrapper" }
  set placed 0
  foreach inst [$block getInsts] {
    if {![regexp "^${wrapper}\\.rdata\\\\?\\\[(\[0-9\]+)\\\\?\\\]" [$inst getName] -> bit]} continue
    if {![[$inst getMaster] isSequential]} continue
    set pin_box [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
    set row [lindex $nearest [expr {$bit % 2}] 1]
    set x [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$inst getMaster] getWidth] / 2) / $site * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr placed
  }
  puts "read registers: $placed read-data registers of $wrapper beside its pin edge"
}
