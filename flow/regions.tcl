# Placement regions

source $::env(RESULTS_DIR)/floorplan.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Hold the combiner in the central band between the bank columns, where the
# four read buses meet. The region binds global placement only, and is taken
# away again before repair and legalization, which would treat it as a fence.
lassign $::floorplan(band) band_bottom band_top
lassign $::floorplan(core) core_left
lassign [dict get $::floorplan(macros) u_channel_bank1] bank_x
set band_right [expr {$bank_x + $::floorplan(bank_width) + $::floorplan(halo)}]
set region [odb::dbRegion_create $block combiner_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($core_left * $micron)}] [expr {round($band_bottom * $micron)}] \
  [expr {round($band_right * $micron)}] [expr {round($band_top * $micron)}]
set group [odb::dbGroup_create $region combiner_band]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_combiner[./]} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} { utl::error FLW 940 "regions: no combiner cells (u_combiner)" }
puts "regions: $members combiner cells held in the band, x [format %.1f $core_left] to [format %.1f $band_right], y [format %.1f $band_bottom] to [format %.1f $band_top]"
