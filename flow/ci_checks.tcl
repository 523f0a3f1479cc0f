# Placement checks for CI

set mode $::env(CHECK_MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(PLACED_DB)
puts "ci_checks: $mode constraints on [file tail $::env(PLACED_DB)]"
read_sdc constraints/$mode.sdc

# Check that every endpoint is constrained and every register clocked
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# Check the placement, macros included, and the supplies
if {$mode eq "func"} {
  check_placement -verbose
  foreach net {VDD VSS} {
    check_power_grid -net $net
    puts "ci_checks: $net reaches every supply pin"
  }
}
puts "ci_checks: $mode done"
