# Global-route estimate of the wire capacitance of long nets
#
# Run through the flow's 'run' target on a 5_1_grt.odb:
#   make -C $FLOW_HOME DESIGN_CONFIG=... WORK_HOME=... run \
#     RUN_SCRIPT=scripts/grt_estimate.tcl ESTIMATE_OUT=FILE [METAL5_CAP=pF/um]
# Routes the database globally again with the flow's layer settings and writes,
# for each signal net whose pins span at least 200 um, its name, half-perimeter
# (um), estimated wire capacitance and pin capacitance (F, slow corner).
# scripts/cap_correlation.py compares the file with sign-off's extraction.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
if {[info exists ::env(METAL5_CAP)]} {
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance $::env(METAL5_CAP)
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set scene [sta::find_scene slow]
set out [open $::env(ESTIMATE_OUT) w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set box [$net getTermBBox]
  set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
  if {$span < 200} continue
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "grt_estimate: net [$net getName] not found in the timing graph"
  }
  puts $out "[$net getName]\t$span\t[$sta_net wire_capacitance $scene max]\t[$sta_net pin_capacitance $scene max]"
  incr count
}
close $out
puts "grt_estimate: $count nets written to $::env(ESTIMATE_OUT)"
