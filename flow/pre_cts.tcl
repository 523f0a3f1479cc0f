# Before the clock tree

set block [ord::get_db_block]

# Estimate trunk nets on Metal4 and Metal5
# The global router keeps the non-leaf clock nets on Metal4 to TopMetal1
# (flow/pre_global_route.tcl), so the tree is sized for the Metal4 and Metal5
# values instead of the platform's default clock wire, which has three to four
# times their resistance. Vertical runs take the Metal4 value, because the grid
# stripes leave few TopMetal1 columns free.
set_wire_rc -clock -h_resistance 6.84051E-04 -h_capacitance 8.57431E-05 \
  -v_resistance 6.31424E-04 -v_capacitance 1.66454E-04

# Take the antenna diodes off the clock pins
# The tree builder counts a diode as a sink, and its latency balancer crashes
# on a sink without an output. flow/post_cts.tcl puts them back.
set ::clock_diodes {}
foreach clock {core_clk axil_clk} {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(PORT_DIODE)} continue
    lappend ::clock_diodes [list $inst $net]
    $inst setDoNotTouch 0
    $iterm disconnect
  }
}

# Take the spare flops off the tree
# They lie one to a cluster, away from the other registers, and the tree
# builder's balancing chased their long leaves (core_clk sinks up to 3.44 ns).
# flow/post_cts.tcl hangs each one on the nearest leaf of its clock.
set ::spare_flop_roots {}
foreach inst [$block getInsts] {
  if {![string match {spare_*_sdfrbp*} [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  lappend ::spare_flop_roots [list $inst [$clock_pin getNet]]
  $clock_pin disconnect
}
puts "pre_cts: [llength $::spare_flop_roots] spare flops taken off the tree"

# Take the SRAM clock pins off the tree
# The tree builder would give them a macro tree of their own, clocked later
# than the read-data registers. flow/post_cts.tcl hangs them beside their
# read-data gates instead.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] $name [$net getName]]
    $iterm disconnect
  }
}
puts "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# Place every clock gate at the centre of its registers
# The tree builder then builds each gated subtree where its registers are, and
# balances the gate's own clock pin against the free registers around it.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set x 0
  set y 0
  set loads 0
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    incr loads
  }
  if {$loads == 0} continue
  $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
puts "pre_cts: $moved clock gates placed at the centre of their registers"
