# After the clock tree

set block [ord::get_db_block]

# Put the antenna diodes back on the clock pins
foreach entry $::clock_diodes {
  lassign $entry inst net
  [$inst findITerm A] connect $net
  $inst setDoNotTouch 1
}

# Rename clock nets that carry a hierarchy divider
# The tree builder names its nets after the gated net (u_interpolator/clk_stage3)
# with the divider escaped, and parasitics written without the escape no
# longer match them.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clknet_* $name] || [string first / $name] < 0} continue
  $net rename [string map {\\/ _ / _} $name]
  incr renamed
}
puts "post_cts: $renamed clock nets renamed"

# Hang the SRAM clock pins beside their read-data gates
# Each macro gets a buffer of its own at its clock pins, driven from the net
# that clocks its wrapper's read-data gates. The macro is then clocked with
# the gates, ahead of the read-data registers behind them.
set microns [$block getDbUnitsPerMicron]
set macro_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend macro_pins $inst_name $pin_name
}
dict for {inst_name pin_names} $macro_pins {
  set macro [$block findInst $inst_name]
  regexp {^([^./]+)} $inst_name -> wrapper
  set gate [$block findInst ${wrapper}.u_read_gate_low.u_cell]
  if {$gate eq "NULL"} { error "post_cts: no read-data gate for $inst_name" }
  set parent [[$gate findITerm CLK] getNet]

  # Add the buffer at the pins, on the gates' row
  set box [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set name [string map {. _ / _} $inst_name]_clock
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_buffer]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [lindex [$gate getLocation] 1]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach pin_name $pin_names { [$macro findITerm $pin_name] connect $net }
  puts "post_cts: $inst_name $pin_names on [$parent getName] beside [$gate getName]"
}

# Split clock nets over the fanout limit
# The tree builder can leave a subtree root driving 16 buffers against the
# limit of 8. Such a net gets one buffer of the same size for every 8 of its
# loads, taken in order of x, so that each load keeps the same depth.
proc split_fanout {} {
  set block [ord::get_db_block]
  set split [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_split_buffer_*]]
  set first $split
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_buf_} [$master getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[[$iterm getInst] getLocation]] }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x 0
      set y 0
      foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
      }
      set buffer [odb::dbInst_create $block $master clock_split_buffer_$split]
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block clock_split_$split]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $branch
      }
      incr split
    }
  }
  puts "post_cts: [expr {$split - $first}] buffers added under clock nets over the fanout limit"
}
split_fanout

detailed_placement

# Connect the new clock buffers to the supplies
global_connect

# Read the constraints again on the built tree, so that every port delay
# counts from the registers' mean clock arrival at each corner
set ::clock_tree_built 1
read_sdc $::env(CRIMPER_SDC)
estimate_parasitics -placement

# Hang each spare flop on its clock
# A spare flop goes on the nearest register leaf with room within 150 um. A
# leaf is a clock net below the root through buffers alone, so no spare sits
# behind a clock gate, that clocks a register, and it has room below the
# fanout limit of 8, since a split leaf gets a level more. A spare with no
# such leaf near, as in the north port region, gets a sibling of the nearest
# register leaf: a buffer of the same size beside that leaf's driver, on its
# parent net. Siblings placed at the flops, and chosen by arrival, made the
# far spares the latest sinks and once found no free site.
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {[[$inst getMaster] isSequential] && ![string match sg13g2_*lgcp* $master]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers > 0 && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if {[llength $pin] == 1} {
        lappend leaves [list [$driver getInst] {*}[[$driver getInst] getLocation] [get_property $pin arrival_max_rise]]
      }
    }
  }
  return $leaves
}
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  return $loads
}
set leaves_of [dict create]
set farthest 0
set hung 0
set on_leaves 0
set reach [expr {150 * $microns}]
foreach entry $::spare_flop_roots {
  lassign $entry inst root
  set key [$root getName]
  if {![dict exists $leaves_of $key]} { dict set leaves_of $key [clock_leaves $root] }
  lassign [$inst getLocation] x y

  # Hang the flop on the nearest register leaf with room within reach
  set direct ""
  foreach leaf [dict get $leaves_of $key] {
    lassign $leaf driver leaf_x leaf_y arrival
    if {[net_loads [[$driver findITerm X] getNet]] >= 8} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance <= $reach && ($direct eq "" || $distance < [lindex $direct 0])} { set direct [list $distance $driver] }
  }
  if {$direct ne ""} {
    lassign $direct distance driver
    [$inst findITerm CLK] connect [[$driver findITerm X] getNet]
    set farthest [expr {max($farthest, $distance)}]
    incr on_leaves
    continue
  }

  # Else give it a sibling of the nearest leaf whose parent has room
  # The sibling stands beside that leaf's driver, where the legalizer finds
  # room (at the flop it found none, DPL-0036), and drives the flop's wire.
  set best ""
  foreach leaf [dict get $leaves_of $key] {
    lassign $leaf driver leaf_x leaf_y arrival
    if {[net_loads [[$driver findITerm A] getNet]] >= 8} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $driver] }
  }
  if {$best eq ""} { utl::error FLW 980 "post_cts: no leaf of $key with room beside it for [$inst getName]" }
  lassign $best distance driver
  set buffer [odb::dbInst_create $block [$driver getMaster] clock_spare_buffer_$hung]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block clock_spare_$hung]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm X] connect $branch
  [$inst findITerm CLK] connect $branch
  set farthest [expr {max($farthest, $distance)}]
  incr hung
}
puts "post_cts: spare flops on their clocks, $on_leaves on register leaves, $hung on siblings of them, farthest [format %.1f [expr {$farthest / double($microns)}]] um"
detailed_placement
global_connect
estimate_parasitics -placement


# Size up clock drivers with slow register clock pins
# Sign-off holds clock-pin slew to 150 ps at the typical corner. Slow-corner
# slews on the clock leaves ran 1.25 to 1.30 times the typical ones, so the
# flow holds them to 160 ps.
set clock_slew_limit 0.160
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slew_split 0
for {set round 0} {$round < 3} {incr round} {
  set drivers [dict create]
  set repeaters {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] <= $clock_slew_limit} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} { dict set drivers [[$driver getInst] getName] 1 }
  }
  if {[dict size $drivers] == 0} break
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    set at [lsearch $sizes [[$inst getMaster] getName]]
    if {$at >= 0 && $at < [llength $sizes] - 1} {
      replace_cell $name [lindex $sizes [expr {$at + 1}]]
      continue
    }

    # Share the loads of a largest driver with a twin beside the far half
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[[$iterm getInst] getLocation]] }
    }
    if {[llength $loads] < 2} {
      # A largest driver with one slow load drives a spare sibling's long
      # wire. On trial d2 one such wire, left as it was, reached 167.56 ps
      # at sign-off's typical corner against 150. It gets a repeater halfway
      # along the wire once this round's edits are estimated, since the
      # resizer inserts only on a consistent estimate (EST-0104); a late
      # flop is then lifted up the tree below.
      lassign [lindex $loads 0] iterm load_x load_y
      lassign [$inst getLocation] driver_x driver_y
      lappend repeaters [list $name [$output getName] $driver_x $driver_y $load_x $load_y]
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set low [lrange $loads 0 [expr {$half - 1}]]
    set high [lrange $loads $half end]
    set driver_at [lindex [$inst getLocation] [expr {$axis - 1}]]
    set low_mean [expr {[tcl::mathop::+ {*}[lmap load $low {lindex $load $axis}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap load $high {lindex $load $axis}]] / double([llength $high])}]
    set far [expr {abs($high_mean - $driver_at) >= abs($low_mean - $driver_at) ? $high : $low}]
    set x 0
    set y 0
    foreach load $far {
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set twin [odb::dbInst_create $block [$inst getMaster] clock_slew_buffer_$slew_split]
    $twin setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $twin setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clock_slew_$slew_split]
    $branch setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $branch
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    puts "post_cts: [llength $far] of the loads of $name moved to a twin driver"
    incr slew_split
  }
  detailed_placement
  estimate_parasitics -placement
  foreach repeater $repeaters {
    lassign $repeater name net_name driver_x driver_y load_x load_y
    insert_buffer -net $net_name -buffer_cell sg13g2_buf_16 \
      -location [list [expr {($driver_x + $load_x) / 2.0 / $microns}] [expr {($driver_y + $load_y) / 2.0 / $microns}]] \
      -buffer_name clock_repeater
    puts [format "post_cts: clock driver %s drives one load %.1f um away, repeater placed halfway" $name \
      [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($microns)}]]
  }
  if {[llength $repeaters] > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
  puts "post_cts: round $round, [dict size $drivers] clock drivers sized up for clock-pin slew"
}
split_fanout
detailed_placement
estimate_parasitics -placement

# Lift the late spare siblings up the tree
# A spare flop on a sibling drives a long wire from beside its leaf's driver,
# up to 970 um from the north port rows, and on the first release run of
# 05bfe4b such a spare came 0.24 ns after the latest register. The balancing
# below then took it as its target, delayed 867 leaves and chased a latest
# sink that rose every round, to 3.326 ns. A sibling whose flop comes after
# the latest register or SRAM pin moves its input one buffer up the tree, up
# to three times, while the net there has room below the fanout limit.
proc register_latest {clock} {
  set latest 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match spare_* [get_full_name $pin]]} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  foreach pin [get_pins -quiet -hierarchical {*u_macro/A_CLK *u_macro/A_BIST_CLK}] {
    if {[lsearch [lmap c [get_property $pin clocks] {get_name $c}] [get_name $clock]] < 0} continue
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
set lifted 0
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  foreach clock [all_clocks] {
    set latest [register_latest $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![string match spare_* [get_full_name $pin]]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival <= $latest} continue
      set branch [[sta::sta_to_db_pin $pin] getNet]
      if {![string match clock_spare_* [$branch getName]]} continue
      set sibling [[$branch getFirstOutput] getInst]
      # Walk past the repeater on the sibling's wire to the sibling itself
      while {[string match clock_repeater* [$sibling getName]]} {
        set before [[[$sibling findITerm A] getNet] getFirstOutput]
        if {$before eq "NULL"} break
        set sibling [$before getInst]
      }
      if {![string match clock_spare_buffer_* [$sibling getName]]} continue
      set input [[$sibling findITerm A] getNet]
      set upper [$input getFirstOutput]
      if {$upper eq "NULL" || ![string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]} continue
      set above [[[$upper getInst] findITerm A] getNet]
      if {$above eq "NULL" || [$above getFirstOutput] eq "NULL" || [net_loads $above] >= 8} continue
      [$sibling findITerm A] disconnect
      [$sibling findITerm A] connect $above
      puts [format "post_cts: %s at %.3f ns after the latest register at %.3f ns, %s lifted from %s to %s" \
        [get_full_name $pin] $arrival $latest [$sibling getName] [$input getName] [$above getName]]
      incr moved
    }
  }
  if {$moved == 0} break
  incr lifted $moved
  estimate_parasitics -placement
}
puts "post_cts: $lifted spare siblings lifted"

# Delay the early leaves of each tree
# Leaves whose registers are clocked more than the window before the latest
# register or SRAM pin get a buffer in front of their loads, round by round,
# so that the sequential sinks of each clock lie within the window. A buffer
# among the loads adds about 0.1 ns, and one whose loads then come after the
# latest sink is taken back, since delaying past the latest made the rounds
# chase a rising latest sink.
# Sign-off's extraction read core_clk's skew 0.27 ns above this estimate on
# run R14's first release run (0.629 ns against 0.359), so the window is 0.30.
set skew_window 0.30
proc sink_arrivals {clock} {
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
foreach clock [all_clocks] {
  set name [get_name $clock]

  # Name the latest sinks before balancing
  set arrivals [lsort -real -decreasing -index 1 [sink_arrivals $clock]]
  foreach entry [lrange $arrivals 0 2] {
    lassign $entry pin arrival
    set net [[sta::sta_to_db_pin $pin] getNet]
    puts [format "post_cts: %s sink %s at %.3f ns on %s" $name [get_full_name $pin] $arrival [$net getName]]
  }
  puts [format "post_cts: %s earliest sink %s at %.3f ns" $name [get_full_name [lindex $arrivals end 0]] [lindex $arrivals end 1]]

  # Delay in small steps, and take back a step that overshoots the latest sink
  set frozen [dict create]
  for {set round 0} {$round < 10} {incr round} {
    set arrivals [sink_arrivals $clock]
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
    set leaves [dict create]
    set sink_pins [dict create]
    foreach entry $arrivals {
      lassign $entry pin arrival
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set key [$net getName]
      dict set sink_pins $iterm $pin
      if {![dict exists $leaves $key] || [dict get $leaves $key] < $arrival} { dict set leaves $key $arrival }
    }
    set early [dict filter $leaves script {net arrival} { expr {$latest - $arrival > $skew_window && ![dict exists $frozen $net]} }]
    if {[dict size $early] == 0} break
    set inserted {}
    dict for {net_name arrival} $early {
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue

      # Move only the registers and SRAM pins behind the buffer. A net that
      # also drives buffers, inverters or clock gates of the tree below would
      # delay that whole subtree, which the check on the buffer's own loads
      # cannot see. On the first release run of the mended RTL such nets were
      # delayed round after round, and the latest sink rose from 2.433 to
      # 3.036 ns.
      set sinks {}
      set others 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $sink_pins $iterm] && ![string match *lgcp* [[$inst getMaster] getName]]} {
          lappend sinks $iterm
        } else {
          incr others
        }
      }
      if {[llength $sinks] == 0} continue

      # Put the buffer at the sink nearest the sinks' centre, so that the
      # leaf's long wire stays on its own driver and the buffer adds little
      # more than its own delay. The centre itself lay where no site was free
      # on R14's second release run (DPL-0036), and an SRAM's pin gives the
      # driver's place instead.
      set x 0
      set y 0
      set places {}
      foreach iterm $sinks {
        set inst [$iterm getInst]
        lassign [$inst getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        lappend places [list $load_x $load_y [[$inst getMaster] isBlock]]
      }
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
      set location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
      if {$others == 0} {
        insert_buffer -net $net_name -buffer_cell sg13g2_buf_8 -location $location -buffer_name ${name}_skew_buffer
      } else {
        set load_pins [lmap iterm $sinks {dict get $sink_pins $iterm}]
        insert_buffer -load_pins $load_pins -buffer_cell sg13g2_buf_8 -location $location -buffer_name ${name}_skew_buffer
      }

      # Find the new buffer, the driver of the first sink. With -load_pins it
      # takes the hierarchy of its loads into its name.
      set buffer ""
      set first [[[lindex $sinks 0] getNet] getFirstOutput]
      if {$first ne "NULL" && [string match *${name}_skew_buffer* [[$first getInst] getName]]} { set buffer [$first getInst] }
      if {$buffer eq ""} { utl::error FLW 981 "post_cts: no skew buffer found on $net_name" }
      lappend inserted [list $buffer $net_name]
    }
    detailed_placement
    estimate_parasitics -placement

    # Take back the buffers whose loads now come after the latest sink
    set undone 0
    foreach entry $inserted {
      lassign $entry buffer net_name
      set output [[$buffer findITerm X] getNet]
      set worst 0
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![dict exists $sink_pins $iterm]} continue
        set worst [expr {max($worst, [get_property [dict get $sink_pins $iterm] arrival_max_rise])}]
      }
      if {$worst <= $latest} continue
      set input [[$buffer findITerm A] getNet]
      foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      dict set frozen $net_name 1
      incr undone
    }
    if {$undone > 0} { estimate_parasitics -placement }
    puts [format "post_cts: %s round %d, latest sink %.3f ns, %d early leaves delayed, %d steps taken back" \
      $name $round $latest [expr {[llength $inserted] - $undone}] $undone]
  }
  set arrivals [lmap entry [sink_arrivals $clock] {lindex $entry 1}]
  puts [format "post_cts: %s sequential sinks %.3f to %.3f ns" $name \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Balance the two trees against each other
# Paths between core_clk and axil_clk are timed as synchronous, so the earlier
# tree gets buffers behind its pin buffer until its median register arrival
# meets the later one. The pin buffer and its diode stay alone on the pin.
proc median_register_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
set medians [dict create]
foreach clock [all_clocks] { dict set medians [get_name $clock] [median_register_arrival $clock] }
set latest [tcl::mathfunc::max {*}[dict values $medians]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [get_property $clock sources]]
  set pin_box [[$block findBTerm $port] getBBox]
  set location [list [expr {[$pin_box xMin] / double($microns)}] [expr {[[$block getCoreArea] yMin] / double($microns) + 2.0}]]
  set pin_buffer ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match ${port}_pin_buffer* [[$iterm getInst] getName]]} { set pin_buffer [$iterm getInst] }
  }
  if {$pin_buffer eq ""} { utl::error FLW 982 "post_cts: no pin buffer on $port" }
  set added 0
  while {$latest - [dict get $medians $name] > 0.03 && $added < 24} {
    set root [[[$pin_buffer findITerm X] getNet] getName]
    insert_buffer -net $root -buffer_cell sg13g2_buf_4 -location $location -buffer_name ${port}_delay_buffer \
      -net_name ${port}_delay
    incr added
    estimate_parasitics -placement
    dict set medians $name [median_register_arrival $clock]
  }
  puts [format "post_cts: %s median register arrival %.3f ns after %d delay buffers" $name [dict get $medians $name] $added]
}
detailed_placement
global_connect
estimate_parasitics -placement

# Reorder each scan chain by clock leaf
# Chain neighbours on one leaf net are clocked together, so their shift paths
# need no hold buffers. Each chain keeps its flops, its length and its end flop.
# Leaves are taken in columns along the chain's strip, and flops within a leaf
# by position.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
set scan_buffers_removed 0
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "e_scan_out\[$index\]"] getNet]
  set tail [scan_driver $net]
  while {![string match {u_scan_end*} [$tail getName]]} { set tail [scan_driver [[$tail findITerm A] getNet]] }
  set tail_pin [$tail findITerm D]

  # Walk the chain back to its input
  set members {}
  set buffers {}
  set net [$tail_pin getNet]
  while 1 {
    set inst [scan_driver $net]
    if {$inst eq ""} break
    if {[$inst findITerm SCD] ne "NULL"} {
      set members [linsert $members 0 $inst]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|dly)} [[$inst getMaster] getName]] && [$inst getSourceType] ne "NETLIST"
              && [llength [[[$inst findITerm A] getNet] getBTerms]] == 0} {
      lappend buffers $inst
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set head $net

  # Group the flops by leaf and order the leaves along the strip
  # A spare flop goes alone. The spares of one sibling lie in clusters far
  # apart, and as one group they left a link from spare_06_10 to a flop
  # 1,248 um away on the trial of 4b32d4e, 308.6 fF against the 300 fF limit.
  set leaves [dict create]
  foreach inst $members {
    set key [[[$inst findITerm CLK] getNet] getName]
    if {[string match spare_* [$inst getName]]} { set key [$inst getName] }
    dict lappend leaves $key $inst
  }
  set keyed {}
  dict for {leaf insts} $leaves {
    set x 0
    set y 0
    foreach inst $insts {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    set column [expr {$x / 50000}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $insts]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set column [lindex $entry 0]
    set along {}
    foreach inst [lindex $entry 2] {
      lassign [$inst getLocation] inst_x inst_y
      lappend along [list [expr {$column % 2 ? -$inst_y : $inst_y}] $inst_x $inst]
    }
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $along]] { lappend order [lindex $item 2] }
  }

  # Stitch again in the new order
  foreach inst $members { [$inst findITerm SCD] disconnect }
  $tail_pin disconnect
  set net $head
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
  }
  $tail_pin connect $net

  # Remove repair buffers left without loads
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      foreach bterm [$output getBTerms] { incr loads }
    }
    if {$loads > 0} continue
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr scan_buffers_removed
  }
  puts "post_cts: chain $index reordered, [llength $order] flops on [dict size $leaves] leaves, ends at [$tail getName]"
}
puts "post_cts: $scan_buffers_removed buffers left without loads removed from the chains"
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

