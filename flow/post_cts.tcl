# After the clock tree

set block [ord::get_db_block]

# Collect the leaf nets of each register tree
# Only buffers are followed from the pin buffer, so no leaf lies behind a clock gate.
proc register_leaves {root_name} {
  set block [ord::get_db_block]
  set nets [list [$block findNet $root_name]]
  set leaves {}
  for {set at 0} {$at < [llength $nets]} {incr at} {
    set net [lindex $nets $at]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} { lappend leaves $net }
  }
  return $leaves
}

# Split clock nets over the fanout limit
# The tree builder can leave a subtree root driving 16 buffers against the
# limit of 8. Such a net gets one buffer of the same size for every 8 of its
# loads, taken in order of x, so that each load keeps the same depth.
set split 0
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
puts "post_cts: $split buffers added under clock nets over the fanout limit"

# Hang the SRAM clock pins on the register tree
# Each macro gets a buffer of its own beside the nearest register leaf, driven
# from that leaf's parent net, so its pins arrive with the registers along its
# pin edge. The parent keeps to the fanout limit of 8.
set microns [$block getDbUnitsPerMicron]
set leaves_of [dict create]
set macro_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend macro_pins [list $inst_name $root_name] $pin_name
}
dict for {key pin_names} $macro_pins {
  lassign $key inst_name root_name
  if {![dict exists $leaves_of $root_name]} { dict set leaves_of $root_name [register_leaves $root_name] }
  set macro [$block findInst $inst_name]
  set box [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Find the nearest leaf whose parent has room
  set candidates {}
  foreach net [dict get $leaves_of $root_name] {
    set leaf [[$net getFirstOutput] getInst]
    lassign [$leaf getLocation] leaf_x leaf_y
    lappend candidates [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf]
  }
  set chosen ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance leaf
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] <= 8} {
      set chosen $leaf
      break
    }
  }
  if {$chosen eq ""} { error "post_cts: no register leaf of $root_name has a parent with room for $inst_name" }

  # Add the buffer and move the pins onto it
  set name [string map {. _ / _} $inst_name]_clock
  set buffer [odb::dbInst_create $block [$chosen getMaster] ${name}_buffer]
  lassign [$chosen getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach pin_name $pin_names { [$macro findITerm $pin_name] connect $net }
  puts [format "post_cts: %s %s on %s beside %s, %.0f um from the pins" $inst_name $pin_names \
    [$parent getName] [$chosen getName] [expr {$distance / double($microns)}]]
}
detailed_placement

# Connect the new clock buffers to the supplies
global_connect

# Read the constraints again on the built tree, so that every port delay
# counts from the registers' mean clock arrival at each corner
set ::clock_tree_built 1
read_sdc $::env(CRIMPER_SDC)
estimate_parasitics -placement

# Balance the two trees against each other
# Paths between core_clk and axil_clk are timed as synchronous, so the earlier
# tree gets buffers between its pin and its pin buffer until its median
# register arrival meets the later one.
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
  set added 0
  while {$latest - [dict get $medians $name] > 0.03 && $added < 24} {
    insert_buffer -net $port -buffer_cell sg13g2_buf_4 -location $location -buffer_name ${port}_delay_buffer
    incr added
    estimate_parasitics -placement
    dict set medians $name [median_register_arrival $clock]
  }
  puts [format "post_cts: %s median register arrival %.3f ns after %d delay buffers" $name [dict get $medians $name] $added]
}
detailed_placement
global_connect
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
