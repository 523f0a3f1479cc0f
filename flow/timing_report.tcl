# Timing report on a placed or routed database, one mode and corner

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
read_db $::env(TIMING_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(TIMING_TREE)]} { set ::clock_tree_built 1 }

# Read extracted parasitics where given, else estimate them from the placement
# A SPEF is read before and again after the constraints, because the port
# budgets follow the clock arrivals and the loads that the SDC sets.
proc load_parasitics {} {
  if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(TIMING_SPEF)] 1]
    read_spef $::env(TIMING_SPEF)
    sta::set_path_divider /
  } else {
    estimate_parasitics -placement
  }
}
load_parasitics
read_sdc constraints/$mode.sdc
load_parasitics

# Report the worst paths
puts "timing: $mode at $corner on [file tail $::env(TIMING_DB)]"
report_worst_slack -max -digits 3
report_tns -max -digits 2
report_worst_slack -min -digits 3
report_tns -min -digits 2
report_checks -path_delay max -group_path_count 8 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3
