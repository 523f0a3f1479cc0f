# Functional ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(CRIMPER_SDC)
set_propagated_clock [all_clocks]

# Note every start cell's place and every net's pins
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  dict set start_pins [$net getName] [net_pins $net]
}
puts "eco: [dict size $start_cells] start cells, [dict size $start_pins] signal and clock nets"

# Take out the fill, so that the new cells find free sites
global_route -start_incremental
remove_fillers

# Build the new logic from the patched RTL's synthesis
set ::eco_registers {}
set ::eco_cells {}
set ::eco_old_nets {}
set ::eco_clock_source [dict create]
source $::env(ECO_PATCH)
puts "eco: [llength $::eco_registers] new registers, [llength $::eco_cells] new logic and tie cells"

# Remove the logic that the changed inputs no longer read
set removed {}
set nets $::eco_old_nets
while {[llength $nets] > 0} {
  set nets [lassign $nets name]
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells removed with the logic that nothing reads"
foreach entry $removed { puts "eco: removed $entry" }

# Place each new cell at the centre of the cells that it joins
# New cells that join only new cells take their places from those, so the
# estimate is repeated until it settles.
set new_cells [concat $::eco_registers $::eco_cells]
foreach name $new_cells {
  dict set place $name {}
}
for {set round 0} {$round < 8} {incr round} {
  foreach name $new_cells {
    set inst [$block findInst $name]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      if {[string match eco_tie* [$net getName]]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $place $other_name]} {
          set at [dict get $place $other_name]
          if {$at eq {}} continue
          lassign $at other_x other_y
        } else {
          lassign [$other_inst getLocation] other_x other_y
        }
        set x [expr {$x + $other_x}]
        set y [expr {$y + $other_y}]
        incr count
      }
    }
    if {$count > 0} { dict set place $name [list [expr {$x / $count}] [expr {$y / $count}]] }
  }
}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set at [dict get $place $name]
  if {$at eq {}} { error "eco: no place for $name" }
  $inst setLocation [expr {int([lindex $at 0])}] [expr {int([lindex $at 1])}]
  $inst setPlacementStatus PLACED
}

# Put each tie cell beside its pin
foreach name $::eco_cells {
  set inst [$block findInst $name]
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { $inst setLocation {*}[[$load getInst] getLocation] }
    }
    $inst setPlacementStatus PLACED
  }
}

# Legalize the new cells alone, a site clear of their neighbours
# The rows' free sites lie under standing Metal2 wires, and a new cell that
# abuts an old one leaves the router no room to reach the pins of either.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
# Look the cells up one by one, since a list of names with escaped brackets
# finds none of them
set padded {}
foreach name $new_cells { lappend padded {*}[get_cells $name] }
if {[llength $padded] != [llength $new_cells]} { error "eco: found [llength $padded] of [llength $new_cells] new cells by name" }
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} { $inst setPlacementStatus [lindex [dict get $start_cells $name] 3] }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  if {[lrange [dict get $start_cells $name] 1 2] ne [$inst getLocation]} { incr moved }
}
if {$moved > 0} { error "eco: legalization moved $moved start cells" }
puts "eco: [llength $new_cells] new cells placed, no start cell moved"

# Find the registered scan enable that each new register's neighbours read
proc nearest {candidates x y} {
  set best ""
  set best_distance inf
  foreach candidate $candidates {
    lassign $candidate name candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} continue
  if {[$inst findITerm SCE] eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
  lappend scan_flops [list [$inst getName] {*}[$inst getLocation]]
}
foreach name $::eco_registers {
  set inst [$block findInst $name]
  set neighbour [$block findInst [lindex [nearest $scan_flops {*}[$inst getLocation]] 0]]
  [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
}

# Trace each chain from its scan input
proc chain_driver {net} {
  # The scan flop whose output reaches this net through buffers and delay cells
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL" || [[$inst getMaster] isSequential]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
}
set chain_of [dict create]
set chain_length [dict create]
set chain_members [dict create]
set axil_chain ""
for {set index 0} {$index < 8} {incr index} {
  set length 0
  set members {}

  # Find the end stage that drives the chain's scan output
  set net [[$block findBTerm "e_scan_out\[$index\]"] getNet]
  set end ""
  while {$end eq ""} {
    set inst [[$net getFirstOutput] getInst]
    if {[string match {u_scan_end*} [$inst getName]]} {
      set end $inst
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  if {[string match {u_scan_end_axil*} [$end getName]]} { set axil_chain $index }
  set flop [chain_driver [[$end findITerm D] getNet]]
  while {$flop ne "" && [$flop findITerm SCD] ne "NULL"} {
    lappend members [list [$flop getName] {*}[$flop getLocation]]
    dict set chain_of [$flop getName] $index
    incr length
    set flop [chain_driver [[$flop findITerm SCD] getNet]]
  }
  dict set chain_length $index $length
  dict set chain_members $index $members
  puts "eco: chain $index has $length scan flops"
}

# Trace a clock pin back to its port, through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# Stitch each new register ahead of the nearest flop of its chain
# The axil_clk registers join the axil_clk chain, and the others go to the
# shortest core_clk chain in turn, so that the chains stay balanced.
foreach name $::eco_registers {
  set inst [$block findInst $name]
  lassign [dict get $::eco_clock_source $name] kind clock
  if {$kind eq "gate"} { set clock [clock_port [[$block findInst $clock] findITerm CLK]] }
  if {$clock eq "axil_clk"} {
    set chain $axil_chain
  } else {
    set chain ""
    dict for {index length} $chain_length {
      if {$index == $axil_chain} continue
      if {$chain eq "" || $length < [dict get $chain_length $chain]} { set chain $index }
    }
  }
  set next [$block findInst [lindex [nearest [dict get $chain_members $chain] {*}[$inst getLocation]] 0]]
  set scan_in [$next findITerm SCD]
  set net [$scan_in getNet]
  [$inst findITerm SCD] connect $net
  $scan_in disconnect
  $scan_in connect [[$inst findITerm Q] getNet]
  dict incr chain_length $chain
  dict lappend chain_members $chain [list $name {*}[$inst getLocation]]
  puts "eco: $name into chain $chain ahead of [$next getName]"
}
dict for {index length} $chain_length { puts "eco: chain $index now has $length scan flops" }

# Hang each new register on the nearest clock leaf of its source with room
# A leaf is a net of the tree that clocks registers. Its driver must stay
# within the fanout limit of 8.
proc clock_leaves {net stop_at_gates} {
  set leaves {}
  set stack [list $net]
  while {[llength $stack] > 0} {
    set stack [lassign $stack net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master eq "sg13g2_slgcp_1"} {
        if {!$stop_at_gates} {}
        continue
      }
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
        continue
      }
      if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm Y] }
        if {[$output getNet] ne "NULL"} { lappend stack [$output getNet] }
      }
    }
    if {$registers > 0} { lappend leaves $net }
  }
  return $leaves
}
set leaf_cache [dict create]
set ::eco_leaves 0
foreach name $::eco_registers {
  set inst [$block findInst $name]
  lassign [dict get $::eco_clock_source $name] kind source
  if {![dict exists $leaf_cache $source]} {
    if {$kind eq "gate"} {
      set root [[[$block findInst $source] findITerm GCLK] getNet]
    } else {
      set root [[$block findBTerm $source] getNet]
    }
    dict set leaf_cache $source [clock_leaves $root 1]
  }
  set candidates {}
  foreach leaf [dict get $leaf_cache $source] {
    set sinks 0
    foreach iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { incr sinks } }
    if {$sinks >= 8} continue
    set driver [[$leaf getFirstOutput] getInst]
    lappend candidates [list [$leaf getName] {*}[$driver getLocation]]
  }
  set leaf [lindex [nearest $candidates {*}[$inst getLocation]] 0]

  # Add a leaf beside the nearest full one, on the same parent
  # The new buffer is a twin of the full leaf's driver, so that its registers
  # stay at the depth and near the insertion delay of their neighbours.
  if {$leaf eq ""} {
    set full {}
    foreach net [dict get $leaf_cache $source] {
      set driver [[$net getFirstOutput] getInst]
      set input [$driver findITerm A]
      if {$input eq "NULL"} continue
      set sinks 0
      foreach iterm [[$input getNet] getITerms] { if {[$iterm isInputSignal]} { incr sinks } }
      if {$sinks >= 8} continue
      lappend full [list [$net getName] {*}[$driver getLocation]]
    }
    set twin [lindex [nearest $full {*}[$inst getLocation]] 0]
    if {$twin eq ""} { error "eco: no clock leaf of $source with room for $name" }
    set twin_driver [[[$block findNet $twin] getFirstOutput] getInst]
    set buffer_name eco_clock_leaf[incr ::eco_leaves]
    set buffer [odb::dbInst_create $block [$twin_driver getMaster] $buffer_name]
    [$buffer findITerm A] connect [[$twin_driver findITerm A] getNet]
    set leaf ${buffer_name}_net
    set leaf_net [odb::dbNet_create $block $leaf]
    $leaf_net setSigType CLOCK
    [$buffer findITerm X] connect $leaf_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::eco_cells $buffer_name
    dict lappend leaf_cache $source $leaf_net
    puts "eco: new clock leaf $buffer_name beside [$twin_driver getName] on [[[$twin_driver findITerm A] getNet] getName]"
  }
  [$inst findITerm CLK] connect [$block findNet $leaf]
  lassign [$inst getLocation] x y
  set driver [[[$block findNet $leaf] getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  puts [format "eco: %s on %s, %.1f um from its driver" $name $leaf \
    [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($microns)}]]
}
# Legalize the added clock buffers alone
if {[info exists ::eco_leaves] && $::eco_leaves > 0} {
  foreach inst [$block getInsts] {
    if {![string match eco_clock_leaf* [$inst getName]]} { set status([$inst getName]) [$inst getPlacementStatus]; $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[info exists status([$inst getName])]} { $inst setPlacementStatus $status([$inst getName]) }
  }
}
global_connect

# Destroy the wires of every net whose pins changed
proc changed_nets {start_pins} {
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}
set rerouted {}
foreach net [changed_nets $start_pins] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend rerouted [$net getName]
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Estimate the new wires on each layer's fitted capacitance
foreach {layer ohms farads} {
  Metal2 2.53519E-03 1.05E-04
  Metal3 1.54329E-03 1.58E-04
  Metal4 6.31424E-04 1.15E-04
  Metal5 6.84051E-04 1.70E-04
} {
  set_layer_rc -layer $layer -resistance $ohms -capacitance $farads
}
estimate_parasitics -global_routing
puts "eco: after the patch, on the global-route estimate"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Save the patched database and the start's cells and pins for the next step
write_db $::env(RESULTS_DIR)/6_0_patched.odb
set out [open $::env(RESULTS_DIR)/6_0_start.txt w]
puts $out [list $start_cells $start_pins]
close $out
