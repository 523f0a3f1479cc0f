# Macro placement

source $::env(RESULTS_DIR)/floorplan.tcl
set block [ord::get_db_block]

# Place each SRAM where the floorplan puts its wrapper
dict for {wrapper site} $::floorplan(macros) {
  lassign $site x y orientation
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}*" [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "macros: $wrapper matches [llength $found] macros"
  }
  set inst [lindex $found 0]
  puts "macros: [$inst getName] at $x $y $orientation"
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
