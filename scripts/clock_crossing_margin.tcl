# Paths between core_clk and axil_clk

set corner $::env(CROSSING_CORNER)
puts "clock_crossing: $corner on [file tail $::env(CROSSING_DB)] with [file tail $::env(CROSSING_SDC)]"

# Load the corner's cells and memories
set stdcell_suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_suffix.lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
read_db $::env(CROSSING_DB)
source scripts/spef_names.tcl
spef_names_bare

# Read the parasitics and the constraints
proc load_parasitics {} {
  if {$::env(CROSSING_SPEF) ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CROSSING_SPEF)] 1]
    read_spef $::env(CROSSING_SPEF)
    sta::set_path_divider /
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
}
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(CROSSING_SDC)
set_propagated_clock [all_clocks]
load_parasitics

# Time every endpoint of each direction, setup and hold
set out [open $::env(CROSSING_OUT) w]
foreach {from to} {core_clk axil_clk axil_clk core_clk} {
  foreach side {max min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count 0
    set worst ""
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      incr count
      set slack [expr {[$end slack] * 1e9}]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    if {$count == 0} {
      puts $out "NONE\t$from\t$to\t$side"
      continue
    }
    puts $out "WORST\t$from\t$to\t$side\t$count\t[format %.4f [lindex $worst 0]]\t[lindex $worst 1]\t[lindex $worst 2]"
  }
}
close $out

# Show the worst path of each kind in full
foreach side {max min} {
  report_checks -from [get_clocks core_clk] -to [get_clocks axil_clk] -path_delay $side -format full_clock_expanded -digits 3
  report_checks -from [get_clocks axil_clk] -to [get_clocks core_clk] -path_delay $side -format full_clock_expanded -digits 3
}
puts "clock_crossing: wrote [file tail $::env(CROSSING_OUT)]"
