# Rows

# Cut the rows 40 um around every macro, which keeps standard cells out of the halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Give the cell port's buffers rows at the north end of the bank gap
# The m_cell_ pins sit above the gap, which the two halos fill. Rows there,
# 10 um from each bank, keep the buffers at their pins. The banks' sides carry
# no signal pin.
source $::env(RESULTS_DIR)/floorplan.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
lassign $::floorplan(port_region) port_left port_bottom port_right port_top
set port_left [expr {round($port_left * $micron)}]
set port_bottom [expr {round($port_bottom * $micron)}]
set port_right [expr {round($port_right * $micron)}]
set port_top [expr {round($port_top * $micron)}]
set site_row [lindex [$block getRows] 0]
set site [$site_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set added 0
for {set y $port_bottom} {$y + $row_height <= $port_top} {incr y $row_height} {
  set orient ""
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} { set orient [$row getOrient] ; break }
  }
  if {$orient eq ""} { utl::error FLW 942 "rows: no row at y [expr {$y / double($micron)}] to copy" }
  set sites [expr {($port_right - $port_left) / $site_width}]
  odb::dbRow_create $block port_row_$added $site $port_left $y $orient HORIZONTAL $sites $site_width
  incr added
}
puts "rows: $added rows for the cell port, x [expr {$port_left / double($micron)}] to [expr {$port_right / double($micron)}]"

# Place the read-data registers on the rows that remain beside each pin edge.
# Before the cut they would pin whole rows across the macros.
source $::env(FLOW_SCRIPTS)/read_registers.tcl
