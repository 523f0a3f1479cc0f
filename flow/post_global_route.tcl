# After global routing: repair hold on the fitted estimate

# The repair in the global-route step runs on the estimate that
# flow/pre_global_route.tcl sets, with Metal5 at the upper end of its
# extracted capacitance, so that no long net is left over the capacitance
# limit. That estimate makes data paths slow, and on trial m1 three SRAM data
# inputs missed hold at sign-off by up to 0.055 ns at the fast corner. Hold is
# repaired once more here, on each signal layer's capacitance fitted to the
# extraction of run R10 (doc/plan.rst, "Repair margins"). Only hold is
# repaired, so that no buffer of the electrical repair is taken out.
foreach {layer ohms farads} {
  Metal2 2.53519E-03 1.05E-04
  Metal3 1.54329E-03 1.58E-04
  Metal4 6.31424E-04 1.15E-04
  Metal5 6.84051E-04 1.70E-04
} {
  set_layer_rc -layer $layer -resistance $ohms -capacitance $farads
}
estimate_parasitics -global_routing

# Balance the clock leaves again on the global routes, ahead of the hold
# repair, so that hold is repaired on the balanced tree
source $::env(FLOW_SCRIPTS)/skew_global_route.tcl
estimate_parasitics -global_routing
puts "post_global_route: setup after the clock balancing"
report_worst_slack -max -digits 3

puts "post_global_route: hold on the fitted estimate"
report_worst_slack -min -digits 3

# Hold the SRAM inputs to a wider margin
# On m1 the SRAM inputs' hold slack on this estimate read at most 0.178 ns
# more than sign-off's, against 0.111 ns at the 99th percentile over all
# endpoints on R07. The SRAM clock pins' hold uncertainty is raised by
# SRAM_HOLD_EXTRA for this repair alone, so that their inputs are repaired
# to the flow's margin plus that, and set back before the constraints are
# written.
set sram_clock_pins [get_pins -quiet -hierarchical {*u_macro/A_CLK *u_macro/A_BIST_CLK}]
if {[llength $sram_clock_pins] != 10} {
  error "post_global_route: found [llength $sram_clock_pins] SRAM clock pins, not 10"
}
set hold_uncertainty [expr {0.05 + $::env(SRAM_HOLD_EXTRA)}]
set_clock_uncertainty -hold $hold_uncertainty $sram_clock_pins

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt

unset_clock_uncertainty -hold $sram_clock_pins
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_guides $::env(RESULTS_DIR)/route.guide

# Keep the spare flops once the last repair is done
# A dont_touch load stops the resizer from buffering its net (RSZ-3006), and
# each spare flop's SCD and Q sit on scan nets, so the flops stay free until here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {spare_*_sdfrbp*} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# Fix the kept cells again
source $::env(FLOW_SCRIPTS)/fixed_cells.tcl
