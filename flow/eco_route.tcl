# Repair the functional ECO's touched nets

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_patched.odb 6_0_start.sdc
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
proc report_corners {label} {
  puts "eco_route: $label"
  foreach corner {slow fast} {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "eco_route: %s corner, setup %.3f ns, hold %.3f ns" $corner $setup $hold]
  }
}

# Estimate the wires on each layer's fitted capacitance
foreach {layer ohms farads} {
  Metal2 2.53519E-03 1.05E-04
  Metal3 1.54329E-03 1.58E-04
  Metal4 6.31424E-04 1.15E-04
  Metal5 6.84051E-04 1.70E-04
} {
  set_layer_rc -layer $layer -resistance $ohms -capacitance $farads
}
estimate_parasitics -global_routing
report_corners "patched, on the global-route estimate"

# Keep the repair to the nets that the patch touched
# Every other net and every start cell is held, so that repair leaves the
# routed design as it is and only buffers or sizes the new logic.
# The scan enable nets are held too: in functional mode they are constant,
# and the new registers only add a few loads to the nearest one.
set touched [dict create]
foreach net [changed_nets $start_pins] {
  set scan_enable 0
  foreach iterm [$net getITerms] { if {[[$iterm getMTerm] getName] eq "SCE"} { set scan_enable 1 } }
  if {!$scan_enable} { dict set touched [$net getName] 1 }
}
set held_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[dict exists $touched [$net getName]] && [$net getSigType] eq "SIGNAL"} continue
  $net setDoNotTouch 1
  incr held_nets
}
puts "eco_route: [dict size $touched] touched nets, $held_nets nets held"

# Repair the touched nets' limits, then hold to the flow's margin, then setup
global_route -start_incremental
repair_design -cap_margin 20 -slew_margin 20 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin 0.05 -verbose
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } elseif {[$inst getPlacementStatus] ne "LOCKED" && ![string match eco_* [$inst getName]]} {
    lappend added {*}[get_cells [$inst getName]]
  }
}
if {[llength $added] > 0} { set_placement_padding -instances $added -left 1 -right 1 }
detailed_placement
if {[llength $added] > 0} { set_placement_padding -instances $added -left 0 -right 0 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} { $inst setPlacementStatus [lindex [dict get $start_cells $name] 3] }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} { incr moved }
}
if {$moved > 0} { error "eco_route: legalization moved $moved start cells" }
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    puts "eco_route: repair resized start cell $name"
    incr resized
  }
}
if {$resized > 0} { error "eco_route: repair resized $resized start cells" }
global_connect
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }

# Destroy the wires of every net whose pins changed
set rerouted [dict create]
foreach net [changed_nets $start_pins] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set rerouted [$net getName] 1
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
estimate_parasitics -global_routing
report_corners "repaired, on the global-route estimate"
report_check_types -max_slew -max_capacitance -violators

# Save the repaired database
write_db $::env(RESULTS_DIR)/6_0_repaired.odb
