# Boundary arcs of the loaded design

# Every figure counts from the clock pin of the design, so the same code reads the
# flat layout and a Liberty model wrapped in a netlist of its own. Point arrivals
# count from the launching edge, while data_arrival_time also holds the cycle
# shift between two clocks, so only the points are used.
set arcs_file [open $::env(ARCS_OUT) w]
foreach clock [all_clocks] {
  puts $arcs_file "CLOCK\t[get_name $clock]\t[get_property $clock period]"
}

# Find the time of the launching edge from the data path's tag
proc launch_edge {end} {
  set clock [get_property $end startpoint_clock]
  if {$clock eq "" || $clock eq "NULL"} { return 0.0 }
  if {[regexp {^\S+ \S+ \S+ \S+ v } [[$end path] tag]]} {
    return [expr {[$clock time fall] * 1e9}]
  }
  return [expr {[$clock time rise] * 1e9}]
}

proc keep {key value side} {
  global figures
  if {![info exists figures($key)]} {
    set figures($key) $value
  } elseif {$side eq "max"} {
    set figures($key) [expr {max($figures($key), $value)}]
  } else {
    set figures($key) [expr {min($figures($key), $value)}]
  }
}

# Collect the worst arc of each port, clock and check
set port_count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  incr port_count
  foreach side {max min} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end is_unconstrained] || [$end is_path_delay]} continue
      keep "SLACK\t$name\t$side" [expr {[$end slack] * 1e9}] min
      if {$direction eq "input"} {
        keep "PATH\t$name\t[get_full_name [$end pin]]\t$side" [expr {[$end slack] * 1e9}] min
        if {[$end is_output_delay]} continue
        set clock [get_name [$end target_clk]]
        set points [get_property $end points]
        set inside [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set margin [expr {[$end margin] * 1e9}]
        set latency [expr {[$end target_clk_delay] * 1e9}]
        if {$side eq "max"} {
          keep "ARC\t$name\tinput\t$clock\tsetup" [expr {$inside + $margin - $latency}] max
        } else {
          keep "ARC\t$name\tinput\t$clock\thold" [expr {$margin + $latency - $inside}] max
        }
      } else {
        set clock [get_name [get_property $end startpoint_clock]]
        set delay [expr {[get_property [lindex [get_property $end points] end] arrival] - [launch_edge $end]}]
        keep "ARC\t$name\toutput\t$clock\t[expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]" \
          $delay $side
      }
    }
  }
}

# Write one line a figure
foreach key [lsort [array names figures]] {
  puts $arcs_file "$key\t[format %.4f $figures($key)]"
}
close $arcs_file
puts "boundary_arcs: [array size figures] figures over $port_count ports in [file tail $::env(ARCS_OUT)]"
