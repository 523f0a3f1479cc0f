# Hold slack at the fast corner of every SRAM input, estimated or extracted
#
# Run through the flow's 'run' target, with HOLD_OUT=FILE and either
#   MODE=grt   on 5_1_grt.odb: routes globally again with the flow's layer
#              settings and estimates on the fitted layer capacitance of
#              flow/post_global_route.tcl (LAYER_RC=platform keeps the platform's)
#   MODE=final on 6_final.odb: reads sign-off's SPEF_FAST and SPEF_SLOW
# and writes each SRAM input pin (clock pins aside) with its worst hold slack.
# scripts/hold_correlation.py compares two such files.

source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(MODE) eq "grt"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  if {![info exists ::env(LAYER_RC)] || $::env(LAYER_RC) ne "platform"} {
    foreach {layer ohms farads} {
      Metal2 2.53519E-03 1.05E-04
      Metal3 1.54329E-03 1.58E-04
      Metal4 6.31424E-04 1.15E-04
      Metal5 6.84051E-04 1.70E-04
    } {
      set_layer_rc -layer $layer -resistance $ohms -capacitance $farads
    }
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif {$::env(MODE) eq "final"} {
  load_design 6_final.odb 6_final.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner fast $::env(SPEF_FAST)
  read_spef -corner slow $::env(SPEF_SLOW)
} else {
  error "sram_hold: MODE is grt or final"
}
set out [open $::env(HOLD_OUT) w]
set count 0
foreach inst [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match *CLK $name]} continue
    set paths [find_timing_paths -to $pin -path_delay min -corner fast]
    if {[llength $paths] == 0} continue
    puts $out "$name\t[get_property [lindex $paths 0] slack]"
    incr count
  }
}
close $out
if {$count == 0} { error "sram_hold: no SRAM input found" }
puts "sram_hold: $count pins written to $::env(HOLD_OUT)"
