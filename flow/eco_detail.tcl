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
# again from their guides with the changed nets (flow/eco_clear.py).
set rerouted [dict create]
foreach net [changed_nets $start_pins] { dict set rerouted [$net getName] 1 }
set changed [dict size $rerouted]
set in [open $::env(RESULTS_DIR)/6_0_cover.txt]
foreach name [split [string trim [read $in]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $rerouted $name]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set rerouted $name 1
}
close $in
puts "eco_route: $changed nets with changed pins, [expr {[dict size $rerouted] - $changed}] more over the new cells"

# Keep guides only on the nets to route
# The router assigns tracks to every net that has a guide, and it lays those
# over the standing wires of a routed net. With the guides of unchanged nets
# cleared, they stay as they are and only the changed nets are routed.
set cleared 0
foreach net [$block getNets] {
  if {[dict exists $rerouted [$net getName]]} continue
  if {[llength [$net getGuides]] > 0} {
    $net clearGuides
    incr cleared
  }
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

# Repair antennas on the routed nets
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log] > 0} {
  repair_antennas -iterations 1
  detailed_route {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_after.log
}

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
