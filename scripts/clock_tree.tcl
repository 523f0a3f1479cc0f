# Clock tree sinks, arrivals and slews

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
puts "clock_tree: $mode at $corner on [file tail $::env(CLOCK_DB)]"

# Load the corner's cells and memories
set stdcell_suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_suffix.lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
read_db $::env(CLOCK_DB)
source scripts/spef_names.tcl
spef_names_bare

# Record the clock-path slew limits that the SDC sets
set clock_path_limits {}
rename set_max_transition real_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -regexp $args {^-}]
    set value [lindex $words 0]
    foreach clock [lindex $words 1] { lappend clock_path_limits [get_name $clock] $value }
  }
  real_set_max_transition {*}$args
}

# Read the parasitics and the mode's constraints
proc load_parasitics {} {
  if {$::env(CLOCK_SPEF) ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CLOCK_SPEF)] 1]
    read_spef $::env(CLOCK_SPEF)
    sta::set_path_divider /
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
}
load_parasitics
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
load_parasitics

# Slow the cell that drives the first SRAM clock pin by 3 ns
if {$::env(CLOCK_FAULT) ne ""} {
  set sram_clock [lindex [lsort [lmap pin [get_pins -hierarchical */A_CLK] { get_full_name $pin }]] 0]
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $sram_clock]] -filter "direction == output"]
  set cell [get_full_name [get_cells -of_objects $driver]]
  set input [expr {[llength [get_pins -quiet $cell/CLK]] ? "CLK" : "A"}]
  set_assigned_delay -cell -from [get_pins $cell/$input] -to $driver 3.0
  lappend clock_path_limits core_clk 0.001
  puts "clock_tree: fault planted, $cell 3 ns slower ahead of $sram_clock, and a 1 ps clock-path slew limit"
}

# Walk each clock from its port through buffers, inverters and clock gates
set block [ord::get_db_block]
set out [open $::env(CLOCK_OUT) w]
foreach {clock limit} $clock_path_limits { puts $out "LIMIT\t$clock\t$limit" }
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [get_property $clock sources]]
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  puts $out "PIN\t$name\t$port\tport\t[get_property [get_ports $port] slew_max]"
  for {set at 0} {$at < [llength $nets]} {incr at} {
    set net [lindex $nets $at]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set pin [get_pins $pin_name]
      set slew [get_property $pin slew_max]
      if {[$iterm isOutputSignal]} {
        puts $out "PIN\t$name\t$pin_name\tdriver\t$slew"
        continue
      }
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set kind buffer
      } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
        set kind gate
      } elseif {[[$inst getMaster] isBlock]} {
        set kind macro
      } elseif {[get_property $pin is_register_clock]} {
        set kind register
      } elseif {[regexp {^sg13g2_antenna} $master]} {
        continue
      } else {
        set kind other
      }
      puts $out "PIN\t$name\t$pin_name\t$kind\t$slew"
      if {$kind in {gate macro register}} {
        puts $out "SINK\t$name\t$pin_name\t$kind\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
      }
      if {$kind in {buffer gate}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
}
close $out
puts "clock_tree: wrote [file tail $::env(CLOCK_OUT)]"
