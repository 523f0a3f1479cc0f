# Pin placement

source $::env(RESULTS_DIR)/floorplan.tcl
set block [ord::get_db_block]
lassign $::floorplan(die) die_left die_bottom die_right die_top

set names {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend names [$bterm getName]
}
set names [lsort -dictionary $names]
set placed {}

proc place_group {names layer size locations edge} {
  upvar placed placed
  upvar die_left die_left die_bottom die_bottom die_right die_right die_top die_top
  if {[llength $names] != [llength $locations]} {
    utl::error FLW 910 "pins: [llength $names] $edge pins for [llength $locations] places"
  }
  foreach name $names location $locations {
    switch $edge {
      west  { set xy [list $die_left $location] }
      east  { set xy [list $die_right $location] }
      south { set xy [list $location $die_bottom] }
      north { set xy [list $location $die_top] }
    }
    place_pin -pin_name $name -layer $layer -location $xy -pin_size $size -force_to_die_boundary
    lappend placed $name
  }
}

# Pair every west pin with its east twin
set west {}
set east {}
foreach name $names {
  if {[regexp {^s_axil_(.*)$} $name -> rest]} {
    set twin m_axil_$rest
  } elseif {[regexp {^w_scan_in(.*)$} $name -> rest]} {
    set twin e_scan_out$rest
  } elseif {[regexp {^w_(.*)$} $name -> rest]} {
    set twin e_$rest
  } else continue
  if {$twin ni $names} { utl::error FLW 911 "pins: $name has no east twin $twin" }
  lappend west $name
  lappend east $twin
}
foreach name $names {
  if {[string match {m_axil_*} $name] || [string match {e_*} $name]} {
    if {$name ni $east} { utl::error FLW 912 "pins: $name has no west twin" }
  }
}

# Place the twins at the same offsets
set layer $::floorplan(west_east_layer)
set size $::floorplan(west_east_pin_size)
place_group $west $layer $size $::floorplan(west_east_y) west
place_group $east $layer $size $::floorplan(west_east_y) east
puts "pins: [llength $west] west and east twins on $layer"

# Place the cell port above the gap between the channel banks
set layer $::floorplan(north_south_layer)
set size $::floorplan(north_south_pin_size)
place_group [lsearch -all -inline $names {m_cell_*}] $layer $size $::floorplan(north_x) north

# Place the carrier port and strap under carrier_in
set carrier [concat [lsearch -all -inline $names {s_carrier_*}] [lsearch -all -inline $names {inst_id*}]]
place_group $carrier $layer $size $::floorplan(carrier_x) south

# Place the clocks east of symbol bank1's halo
place_group {core_clk axil_clk} $layer $size $::floorplan(clock_x) south

foreach name $names {
  if {$name ni $placed} { utl::error FLW 913 "pins: $name has no place in the floorplan" }
}
puts "pins: [llength $placed] pins placed"
