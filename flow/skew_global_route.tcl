# Balance the early clock leaves again on the global routes
#
# flow/post_cts.tcl balances the leaves on the placement estimate, which gives
# every clock wire the Metal4 and Metal5 values. The routed leaves and the
# delay chains ahead of the bank read gates run partly on Metal2 and Metal3,
# and their delay grows more than the rest: the development build of release
# 2.0 read core_clk's sequential sinks at 1.997 to 2.309 ns on the placement
# estimate and 2.023 to 2.467 ns on the global routes, the latest behind the
# bank read gates. Sign-off's extraction of run R14a read core_clk's skew
# 0.27 ns above the placement estimate. Here the leaves whose sinks lie more
# than GRT_SKEW_WINDOW before the latest sequential sink, on the fitted
# global-route estimate, get a buffer among their loads, round by round, as
# in flow/post_cts.tcl. A buffer whose loads then come after the latest sink
# is taken back. The caller has set the fitted layer values.

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set skew_window $::env(GRT_SKEW_WINDOW)
set step_ns 0.15

proc grt_sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  foreach pin [get_pins -quiet -hierarchical {*u_macro/A_CLK *u_macro/A_BIST_CLK}] {
    set clocks [get_property $pin clocks]
    if {[lsearch [lmap c $clocks {get_name $c}] [get_name $clock]] < 0} continue
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

proc grt_sink_range {clock} {
  set values [lmap entry [grt_sink_arrivals $clock] {lindex $entry 1}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Sequential sinks below a clock net, through buffers, inverters and gates
proc grt_sinks_below {net} {
  set nets [list $net]
  set arrivals {}
  for {set at 0} {$at < [llength $nets]} {incr at} {
    foreach iterm [[lindex $nets $at] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^sg13g2_(buf|inv|slgcp)_} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} continue
      if {[$master isBlock] || [get_property $pin is_register_clock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  return $arrivals
}

proc grt_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  return $loads
}

estimate_parasitics -global_routing
set added_total 0
set removed_total 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [grt_sink_range $clock] first last
  puts [format "skew_global_route: %s sequential sinks %.3f to %.3f ns before balancing" $name $first $last]

  # Take the latest branch's delay buffers out
  # The tree builder's delay buffers (delaybuf_*) ahead of the clock gates
  # were sized for the placement estimate. On the latest sink's path, the
  # delay buffer nearest the sink is taken out when the sinks below it would
  # still come after the earliest sink, and its input net stays within the
  # fanout limit of 8.
  set tried [dict create]
  for {set removal 0} {$removal < 12} {incr removal} {
    set arrivals [lsort -real -index 1 [grt_sink_arrivals $clock]]
    set earliest [lindex $arrivals 0 1]
    lassign [lindex $arrivals end] pin latest
    set net [[sta::sta_to_db_pin $pin] getNet]
    set chosen ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match *delaybuf_* [$inst getName]] && ![dict exists $tried [$inst getName]]} {
        set input [[$inst findITerm A] getNet]
        set stage [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise]
                         - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
        set below [grt_sinks_below $net]
        set fanout [expr {[grt_loads $input] - 1 + [grt_loads $net]}]
        dict set tried [$inst getName] 1
        if {[llength $below] > 0 && [tcl::mathfunc::min {*}$below] - $stage > $earliest && $fanout <= 8} {
          set chosen [list $inst $net $input $stage]
          break
        }
      }
      set next ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set next [$iterm getNet] }
      }
      if {$next eq ""} break
      set net $next
    }
    if {$chosen eq ""} break
    lassign $chosen inst net input stage
    set inst_name [$inst getName]
    # The resizer takes the buffer out, so that the parasitics follow. Named
    # alone, since remove_buffers without a match strips every buffer.
    global_route -start_incremental
    remove_buffers $inst_name
    if {[$block findInst $inst_name] ne "NULL"} { utl::error FLW 984 "skew_global_route: $inst_name was not taken out" }
    global_route -end_incremental
    estimate_parasitics -global_routing
    incr removed_total
    lassign [grt_sink_range $clock] first last
    puts [format "skew_global_route: %s %s taken out (%.3f ns), latest sink was %.3f ns, sinks now %.3f to %.3f ns" \
      $name $inst_name $stage $latest $first $last]
  }

  set frozen [dict create]
  for {set round 0} {$round < 6} {incr round} {
    # Search the tree from its pin buffer down, and take the highest net
    # that has a sink more than the window before the latest sink and whose
    # latest sink would stay ahead of the latest after a step of about
    # step_ns, so that one buffer delays a whole early branch
    set arrivals [grt_sink_arrivals $clock]
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    set early [dict create]
    set queue {}
    set port [get_full_name [get_property $clock sources]]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match ${port}_pin_buffer* [$inst getName]] && [$inst findITerm X] ne "NULL"} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
    if {[llength $queue] != 1} { utl::error FLW 985 "skew_global_route: no pin buffer on $port" }
    for {set at 0} {$at < [llength $queue]} {incr at} {
      set net [lindex $queue $at]
      set below [grt_sinks_below $net]
      if {[llength $below] == 0} continue
      set first [tcl::mathfunc::min {*}$below]
      set worst [tcl::mathfunc::max {*}$below]
      if {$latest - $first > $skew_window && $worst + $step_ns < $latest && ![dict exists $frozen [$net getName]]} {
        dict set early [$net getName] $worst
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
    if {[dict size $early] == 0} break

    # insert_buffer legalizes each buffer, and the legalizer is set up by a
    # detailed placement of its own in this session
    global_route -start_incremental
    detailed_placement
    set inserted {}
    dict for {net_name arrival} $early {
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue

      # The buffer goes at the load nearest the loads' centre, or at the
      # driver for an SRAM's pins, as in flow/post_cts.tcl
      set x 0
      set y 0
      set places {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        lappend places [list $load_x $load_y [[$inst getMaster] isBlock]]
      }
      if {[llength $places] == 0} continue
      set x [expr {$x / double([llength $places])}]
      set y [expr {$y / double([llength $places])}]
      set best ""
      foreach place $places {
        lassign $place load_x load_y block_load
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $load_x $load_y $block_load] }
      }
      lassign $best distance x y block_load
      if {$block_load} { lassign [[$driver getInst] getLocation] x y }
      insert_buffer -net $net_name -buffer_cell sg13g2_buf_8 \
        -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
        -buffer_name ${name}_route_skew_buffer

      set buffer ""
      set first_driver [[$block findNet $net_name] getFirstOutput]
      if {$first_driver ne "NULL" && [string match *${name}_route_skew_buffer* [[$first_driver getInst] getName]]} {
        set buffer [$first_driver getInst]
      }
      foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isInputSignal] && [string match *${name}_route_skew_buffer* [[$iterm getInst] getName]]} { set buffer [$iterm getInst] }
      }
      if {$buffer eq ""} { utl::error FLW 983 "skew_global_route: no skew buffer found on $net_name" }
      lappend inserted [list $buffer $net_name]
    }
    detailed_placement
    global_connect
    global_route -end_incremental
    estimate_parasitics -global_routing

    # Take back the buffers whose loads now come after the latest sink
    set undone {}
    foreach entry $inserted {
      lassign $entry buffer net_name
      set below [grt_sinks_below [[$buffer findITerm X] getNet]]
      if {[llength $below] > 0 && [tcl::mathfunc::max {*}$below] > $latest} { lappend undone $entry }
    }
    if {[llength $undone] > 0} {
      global_route -start_incremental
      foreach entry $undone {
        lassign $entry buffer net_name
        set buffer_name [$buffer getName]
        remove_buffers $buffer_name
        if {[$block findInst $buffer_name] ne "NULL"} { utl::error FLW 984 "skew_global_route: $buffer_name was not taken back" }
        dict set frozen $net_name 1
      }
      global_route -end_incremental
      estimate_parasitics -global_routing
    }
    set kept [expr {[llength $inserted] - [llength $undone]}]
    incr added_total $kept
    puts [format "skew_global_route: %s round %d, latest sink %.3f ns, %d early branches delayed, %d steps taken back" \
      $name $round $latest $kept [llength $undone]]
  }
  lassign [grt_sink_range $clock] first last
  puts [format "skew_global_route: %s sequential sinks %.3f to %.3f ns (%.3f ns) after balancing" $name $first $last \
    [expr {$last - $first}]]
}
puts "skew_global_route: $removed_total delay buffers taken out, $added_total buffers kept"
