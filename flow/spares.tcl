# Spare cells

source $::env(RESULTS_DIR)/floorplan.tcl
source $::env(FLOW_SCRIPTS)/free_sites.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $micron)}]

# Find the nets that spare flops hang on
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match {u_scan_enable_stage*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set scan_enable [[$inst findITerm Q] getNet]
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} { utl::error FLW 960 "spares: no registered scan enable" }
set clock_nets {}
foreach clock {core_clk axil_clk} {
  set net NULL
  foreach inst [$block getInsts] {
    if {[string match ${clock}_pin_buffer* [$inst getName]] && [$inst findITerm X] ne "NULL"} { set net [[$inst findITerm X] getNet] }
  }
  if {$net eq "NULL"} { utl::error FLW 961 "spares: no net behind the pin buffer of $clock" }
  dict set clock_nets $clock $net
}

# Sort the placed flops by clock, through one level of clock gate
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getName] eq "sg13g2_slgcp_1"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
      set net [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  dict for {clock clock_net} $clock_nets {
    if {$net eq $clock_net} {
      lassign [$inst getLocation] x y
      lappend flops [list $clock $x $y]
    }
  }
}

# Measure the logic that the spares must reach
set logic {}
set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_antenna* [$master getName]]} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
}

# Lay the grid over the core
# One row of points runs through the band's centre, and one point sits on the
# north port region, so the pitch in y divides the distance between the two.
# A point up to a third of a pitch outside the core is kept and moved in, so
# that every row reaches the logic along the west and east edges.
lassign $::floorplan(core) core_left core_bottom core_right core_top
lassign $::floorplan(band) band_bottom band_top
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set reach [expr {round($::env(SPARE_REACH) * $micron)}]
set band_centre [expr {($band_bottom + $band_top) / 2}]
lassign $::floorplan(port_region) port_left port_bottom port_right port_top
set anchor_x [expr {($port_left + $port_right) / 2}]
set anchor_row [expr {int(round((($port_bottom + $port_top) / 2 - $band_centre) / $pitch_y))}]
set grid_left [expr {$anchor_x - floor(($anchor_x - $core_left + $pitch_x / 3) / ($pitch_x / 2)) * $pitch_x / 2}]
set first_y [expr {$band_centre - floor(($band_centre - $core_bottom) / $pitch_y) * $pitch_y}]
set points {}
for {set y $first_y} {$y < $core_top} {set y [expr {$y + $pitch_y}]} {
  set grid_row [expr {int(round(($y - $band_centre) / $pitch_y))}]
  set offset [expr {($grid_row - $anchor_row) % 2 ? $pitch_x / 2 : 0}]
  set first_x [expr {$anchor_x + $offset - floor(($anchor_x + $offset - $core_left + $pitch_x / 3) / $pitch_x) * $pitch_x}]
  for {set x $first_x} {$x <= $core_right + $pitch_x / 3} {set x [expr {$x + $pitch_x}]} {
    lappend points [list [expr {round($x * $micron)}] [expr {round($y * $micron)}]]
  }
}

# Split the mix into the cluster's two rows
set mix {}
foreach {master count} $::env(SPARE_CELLS) {
  for {set index 0} {$index < $count} {incr index} { lappend mix [list $master $index] }
}
free_sites_init

proc spare_inst {block cluster master index} {
  regsub {^sg13g2_} $master {} role
  regsub {_([0-9]+)$} $role {x\1} role
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${cluster}_${role}_${index}]
  if {$inst eq "NULL"} { utl::error FLW 962 "spares: cannot make ${cluster}_${role}_${index}" }
  return $inst
}

# Tie a pin low (lo) or high (hi) on the cluster's own tie cells, eight loads a cell
proc spare_tie {block cluster level iterm} {
  set key ${cluster}_$level
  if {![info exists ::spare_tie($key)] || [lindex $::spare_tie($key) 1] >= 8} {
    set count [expr {[info exists ::spare_tie_count($key)] ? $::spare_tie_count($key) : 0}]
    set master [expr {$level eq "lo" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set pin [expr {$level eq "lo" ? "L_LO" : "L_HI"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${cluster}_tie${level}_$count]
    set net [odb::dbNet_create $block ${cluster}_${level}_$count]
    [$tie findITerm $pin] connect $net
    lappend ::spare_ties($cluster) $tie
    set ::spare_tie($key) [list $net 0]
    set ::spare_tie_count($key) [expr {$count + 1}]
  }
  lassign $::spare_tie($key) net loads
  $iterm connect $net
  set ::spare_tie($key) [list $net [expr {$loads + 1}]]
}

# Build a cluster of the mix at the free sites nearest a point
# Returns the cluster's cells, or nothing when no row within reach has room.
proc spare_cluster {block cluster x y reach_x reach_y} {
  set made {}
  foreach entry $::spare_mix {
    lassign $entry master index
    lappend made [spare_inst $block $cluster $master $index]
  }

  # Place the cells one by one, largest first, at the free sites nearest the point
  set order [lsort -decreasing -integer -index 1 [lmap inst $made { list $inst [[$inst getMaster] getWidth] }]]
  set first 1
  foreach entry $order {
    set inst [lindex $entry 0]
    set spot [place_beside [list $inst] $x $y $reach_x $reach_y]
    if {$spot eq "" && $first} {
      foreach inst $made { odb::dbInst_destroy $inst }
      return {}
    }
    if {$spot eq ""} { set spot [place_beside [list $inst] $x $y [expr {2 * $reach_x}] [expr {2 * $reach_y}]] }
    if {$spot eq ""} { utl::error FLW 963 "spares: no room for [$inst getName]" }

    # Gather the rest around the first cell, which may lie off a point on an SRAM
    if {$first} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set reach_x [expr {max($reach_x, 60 * $::spare_micron)}]
      set reach_y [expr {max($reach_y, 40 * $::spare_micron)}]
      set first 0
    }
  }

  # Pick the cluster's clock from the flops around it
  set votes [dict create core_clk 0 axil_clk 0]
  foreach flop $::spare_clock_flops {
    lassign $flop clock flop_x flop_y
    if {abs($flop_x - $x) < $::spare_reach && abs($flop_y - $y) < $::spare_reach} { dict incr votes $clock }
  }
  set clock [expr {[dict get $votes axil_clk] > [dict get $votes core_clk] ? "axil_clk" : "core_clk"}]

  # Tie the logic inputs, and hang the flops on the clock and scan enable
  foreach inst $made {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdfrbp* $master]} {
        switch $pin {
          CLK { $iterm connect [dict get $::spare_clock_nets $clock] }
          SCE { $iterm connect $::spare_scan_enable }
          RESET_B { spare_tie $block $cluster hi $iterm }
          D { spare_tie $block $cluster lo $iterm }
        }
      } else {
        spare_tie $block $cluster lo $iterm
      }
    }
  }

  # Place the ties beside the cluster
  foreach tie $::spare_ties($cluster) {
    set spot [place_beside [list $tie] $x $y $reach_x $reach_y]
    if {$spot eq ""} { utl::error FLW 964 "spares: no room for [$tie getName]" }
  }
  return [concat $made $::spare_ties($cluster)]
}

# Record a cluster's cells and bring each logic cell's distance up to date
proc spare_take {cells} {
  set centres {}
  set xs {}
  set ys {}
  foreach inst $cells {
    lappend ::spare_cells $inst
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend centres [lindex $xs end] [lindex $ys end]
    set ::spare_area [expr {$::spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  set left [expr {[tcl::mathfunc::min {*}$xs] - $::spare_cover}]
  set right [expr {[tcl::mathfunc::max {*}$xs] + $::spare_cover}]
  set bottom [expr {[tcl::mathfunc::min {*}$ys] - $::spare_cover}]
  set top [expr {[tcl::mathfunc::max {*}$ys] + $::spare_cover}]
  set index -1
  foreach cell $::spare_logic {
    incr index
    lassign $cell cell_x cell_y
    if {$cell_x < $left || $cell_x > $right || $cell_y < $bottom || $cell_y > $top} continue
    set nearest [lindex $::spare_distance $index]
    foreach {x y} $centres { set nearest [expr {min($nearest, hypot($cell_x - $x, $cell_y - $y))}] }
    lset ::spare_distance $index $nearest
  }
}

set ::spare_mix $mix
set ::spare_row_height $row_height
set ::spare_micron $micron
set ::spare_reach $reach
set ::spare_cover [expr {3 * $reach}]
set ::spare_clock_flops $flops
set ::spare_clock_nets $clock_nets
set ::spare_scan_enable $scan_enable
set ::spare_logic $logic
set ::spare_distance [lrepeat [llength $logic] inf]
set ::spare_cells {}
set ::spare_area 0

# Build a cluster at each grid point with logic around it
set clusters 0
foreach point $points {
  lassign $point x y
  set column [expr {int(round(($x / double($micron) - $grid_left) / ($pitch_x / 2)))}]
  set row [expr {int(round(($y / double($micron) - $first_y) / $pitch_y))}]
  set cluster [format "spare_%02d_%02d" $column $row]
  set near 0
  foreach cell $logic {
    lassign $cell cell_x cell_y
    if {abs($cell_x - $x) < $reach && abs($cell_y - $y) < $reach} { set near 1 ; break }
  }
  if {!$near} continue
  set cells [spare_cluster $block $cluster $x $y [expr {$pitch_x * $micron / 4}] [expr {$pitch_y * $micron / 3}]]

  # Move a point that falls on an SRAM or its halo, or outside the core, to the nearest rows
  # The reach keeps the cluster nearer its own point than any neighbour's.
  if {$cells eq ""} {
    set outside [expr {$x < $core_left * $micron || $x > $core_right * $micron}]
    set reach_x [expr {$outside ? $pitch_x * $micron / 2 : 80 * $micron}]
    set cells [spare_cluster $block $cluster $x $y $reach_x [expr {60 * $micron}]]
  }

  # Move a point on an SRAM whose nearest rows lie beside it in its own row
  # Only a move along the grid row keeps it clear of the diagonal neighbours.
  # On run R14's first release run a hold buffer at x = 1,718 um, beside the
  # symbol bank, lay 155.5 um from every spare without it.
  if {$cells eq ""} {
    set cells [spare_cluster $block $cluster $x $y [expr {0.45 * $pitch_x * $micron}] $row_height]
  }
  if {$cells eq ""} {
    puts "spares: no room at $cluster"
    continue
  }
  spare_take $cells
  incr clusters
}

set spare_cells $::spare_cells
set spare_area $::spare_area
set spare_flops {}
foreach inst $spare_cells {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} { lappend spare_flops $inst }
}
set ::spare_flops $spare_flops

# Report the reach and the area
set worst 0
foreach distance $::spare_distance { set worst [expr {max($worst, $distance)}] }
# Connect the supplies, then keep the spares and their ties through repair
global_connect
foreach inst $spare_cells {
  if {$inst in $spare_flops} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match {spare_*} [[$iterm getNet] getName]]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts [format "spares: %d clusters at %.0f x %.0f um, %d flops, %.0f um2 (%.2f%% of %.0f um2 of logic), farthest logic %.1f um from a cluster" \
  $clusters $pitch_x $pitch_y [llength $spare_flops] [expr {$spare_area / $micron / $micron}] \
  [expr {100 * $spare_area / $logic_area}] [expr {$logic_area / $micron / $micron}] [expr {$worst / $micron}]]
