# Route the functional ECO's changed nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_repaired.odb 6_0_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CRIMPER_SDC)
set_propagated_clock [all_clocks]

set in [open $::env(RESULTS_DIR)/6_0_start.txt]
lassign [read $in] start_cells start_pins
close $in

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
proc changed_nets {start_pins} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Route the nets whose pins changed and those over the new cells
# The new cells sit where fill was, under standing Metal2 wires, and a pin
# with no free track above it cannot be reached. Those wires' nets are routed
# again from their guides with the changed nets (flow/eco_clear.py). A net
# without guides keeps its wires, since the router would leave it open.
set rerouted [dict create]
foreach net [changed_nets $start_pins] { dict set rerouted [$net getName] 1 }
set changed [dict size $rerouted]
set in [open $::env(RESULTS_DIR)/6_0_cover.txt]
set kept 0
foreach name [split [string trim [read $in]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $rerouted $name]} continue
  if {[llength [$net getGuides]] == 0} {
    incr kept
    continue
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set rerouted $name 1
}
close $in
puts "eco_route: $changed nets with changed pins, [expr {[dict size $rerouted] - $changed}] more over the new cells, $kept without guides kept"

# Keep guides only on the nets to route
# The router assigns tracks to every net that has a guide, and it lays those
# over the standing wires of a routed net. With the guides of unchanged nets
# cleared, they stay as they are and only the changed nets are routed.
# Each cleared net's guides are kept aside, for a net that the router rips up.
set ::saved_guides [dict create]
proc clear_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  if {[llength $guides] == 0} { return 0 }
  dict set ::saved_guides [$net getName] $guides
  $net clearGuides
  return 1
}
proc restore_guides {net} {
  if {[llength [$net getGuides]] > 0 || ![dict exists $::saved_guides [$net getName]]} return
  set tech [ord::get_db_tech]
  foreach entry [dict get $::saved_guides [$net getName]] {
    lassign $entry layer via x0 y0 x1 y1 term
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
      [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $guide setIsConnectedToTerm $term
  }
}
set cleared 0
foreach net [$block getNets] {
  if {[dict exists $rerouted [$net getName]]} continue
  incr cleared [clear_guides $net]
}
puts "eco_route: [dict size $rerouted] nets to route, guides cleared on $cleared others"

# Take the non-default rules off the nets that stay
# Read back from the database, the clock trunks' wires broke their own rule's
# spacing to the supply rails at 186 cell pins of release 1.1, which the
# router had routed clean and sign-off passes, so the router would reroute
# trunks to mend them. The rules are set back after routing.
set rules [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [dict exists $rerouted [$net getName]]} continue
  dict set rules [$net getName] [$rule getName]
  $net setNonDefaultRule NULL
}
puts "eco_route: non-default rules taken off [dict size $rules] nets that are not routed again"

# Route the changed nets
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Guide and route again the nets left without wires
# The router rips up standing nets beside its markers, and a net whose guides
# were cleared is then left open. Such a net gets its own guides back.
proc open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open $net }
  }
  return $open
}
proc route_open_nets {route_args reroutedName} {
  upvar $reroutedName rerouted
  set open [open_nets]
  if {[llength $open] == 0} { return 0 }
  foreach net $open { restore_guides $net }
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} {
      clear_guides $net
    } elseif {[llength [$net getGuides]] > 0} {
      dict set rerouted [$net getName] 1
      incr guided
    }
  }
  puts "eco_route: [llength $open] nets without wires, $guided of them guided and routed again"
  if {$guided == 0} { return 0 }
  detailed_route {*}$route_args
  return [llength $open]
}
for {set round 0} {$round < 3 && [route_open_nets $route_args rerouted] > 0} {incr round} {}

# Repair antennas on the routed nets, and route the changed nets again
# Every other cell is locked, so that the diodes' legalization moves no start
# cell.
# Rerouted nets can break the rule again, so the repair runs up to three times.
for {set round 1} {$round <= 3 && [check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_$round.log] > 0} {incr round} {
  set status [dict create]
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  repair_antennas -iterations 1
  set diodes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
      $inst setPlacementStatus [dict get $status $name]
    } else {
      lappend diodes $inst
    }
    if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} {
      error "eco_route: the antenna repair moved start cell $name"
    }
  }

  # Guide only the nets within 20 um of a new diode
  # The router rips up standing nets beside its markers, so those nets get
  # their own guides back, and every other routed net keeps none.
  set near [dict create]
  set reach [expr {20 * [$block getDbUnitsPerMicron]}]
  foreach diode $diodes {
    lassign [$diode getLocation] x y
    foreach inst [$block getInsts] {
      lassign [$inst getLocation] other_x other_y
      if {abs($other_x - $x) > $reach || abs($other_y - $y) > $reach} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set near [$net getName] 1 }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $near $name]} {
      if {[$net getWire] ne "NULL"} { clear_guides $net }
      continue
    }
    restore_guides $net
    dict set rerouted $name 1
  }
  puts "eco_route: [llength $diodes] diodes, [dict size $near] nets beside them guided for routing"
  detailed_route {*}$route_args
  for {set open_round 0} {$open_round < 3 && [route_open_nets $route_args rerouted] > 0} {incr open_round} {}
}
# Leave any violation that three repairs could not mend to sign-off's check
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_final.log] > 0} {
  puts "eco_route: antenna violations are left after three repairs"
}

# Check that every net with a driver and a load is routed
set open [lmap net [open_nets] {$net getName}]
if {[llength $open] > 0} { error "eco_route: [llength $open] nets left without wires: [lrange $open 0 9]" }
puts "eco_route: [dict size $rerouted] nets routed again"

# Set the rules back
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule [$block findNonDefaultRule $rule]
}

# Fill the rows again and save the routed ECO
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
