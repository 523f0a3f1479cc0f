# Four abutted macros timed from their Liberty views

set side $::env(ABUTMENT_SIDE)
read_liberty $::env(ABUTMENT_LIB)
read_verilog $::env(ABUTMENT_NETLIST)
link_design crimper_row

# Constrain the row like the macro
# The chip drives every instance from one balanced tree, so the clocks reach
# the four clock pins together and each view adds its own insertion delay.
source $::env(ABUTMENT_SDC)
set_propagated_clock [all_clocks]

# Time every net between two neighbours
set report [open $::env(ABUTMENT_REPORT) w]
set links [open $::env(ABUTMENT_LINKS)]
set negative 0
set untimed 0
set timed 0
while {[gets $links line] >= 0} {
  lassign [split $line \t] net driver receiver
  set ends [find_timing_paths -through [get_nets $net] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set end [lindex $ends 0]
  if {$end eq "" || [$end is_unconstrained]} {
    incr untimed
    puts $report "$net\t$driver\t$receiver\t-\t-\tno path"
    continue
  }
  incr timed
  set slack [expr {[$end slack] * 1e9}]
  if {$slack < 0} { incr negative }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts $report "$net\t$driver\t$receiver\t$start\t$finish\t[format %.3f $slack]"
}
close $links
close $report

# Show the worst crossing in full
set worst [find_timing_paths -through [get_pins u_row1/*] -path_delay $side -group_path_count 1]
if {[llength $worst]} {
  report_checks -through [get_pins u_row1/*] -path_delay $side -format full_clock_expanded -digits 3
}
puts "abutment: $side, $timed crossings timed, $untimed without a path, $negative negative"
