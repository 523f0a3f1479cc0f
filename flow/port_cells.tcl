# Port cells

source $::env(RESULTS_DIR)/floorplan.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Buffer each clock at its pin
# The tree builder skips a net that holds a buffer added by timing repair
# (CTS-0105), so the buffer is marked as part of the netlist.
set ::clock_ports {}
foreach clock [all_clocks] {
  set port [get_full_name [get_property $clock sources]]
  lappend ::clock_ports $port
  insert_buffer -net $port -buffer_cell $::env(PORT_CLOCK_BUFFER) \
    -buffer_name ${port}_pin_buffer -net_name ${port}_tree
  foreach inst [$block getInsts] {
    if {[string match ${port}_pin_buffer* [$inst getName]]} { $inst setSourceType NETLIST }
  }
}

# Buffer every other port
buffer_ports -inputs -buffer_cell $::env(PORT_INPUT_BUFFER)
buffer_ports -outputs -buffer_cell $::env(PORT_OUTPUT_BUFFER)

# Buffer the ports that buffer_ports leaves out
# It skips ports under case analysis, so any such port gets its buffer here.
proc own_buffer {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 1} continue
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} { return 0 }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} { return 0 }
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set master [[ord::get_db] findMaster [expr {$input ? $::env(PORT_INPUT_BUFFER) : $::env(PORT_OUTPUT_BUFFER)}]]
  set buffer [odb::dbInst_create $block $master port_buffer_$name]
  set inner [odb::dbNet_create $block port_net_$name]
  if {$input} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {

    # The port keeps its net and name, since a netlist writes a net of the
    # port's name as the port itself, and the logic moves to the new net
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  return 1
}
set own 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr own [own_buffer $bterm]
}
puts "port cells: $own ports buffered beside buffer_ports"

# Find the one buffer of each port
proc port_buffer {bterm} {
  set net [$bterm getNet]
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} { lappend found $inst }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} { lappend found $inst }
  }
  if {[llength $found] != 1 || [llength [$net getITerms]] != 1} {
    utl::error FLW 950 "port cells: [$bterm getName] has [llength $found] buffers among [llength [$net getITerms]] pins"
  }
  set inst [lindex $found 0]
  if {[$bterm getName] in $::clock_ports && ![string match "[$bterm getName]_pin_buffer*" [$inst getName]]} {
    utl::error FLW 952 "port cells: clock [$bterm getName] is buffered by [$inst getName]"
  }
  return $inst
}

source $::env(FLOW_SCRIPTS)/free_sites.tcl
free_sites_init

# Place each port's buffer at its pin, with an antenna diode beside each input buffer
set diode_master [[ord::get_db] findMaster $::env(PORT_DIODE)]
set placed 0
set port_cells {}
set diodes 0
set worst 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set buffer [port_buffer $bterm]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cells [list $buffer]
  if {[$bterm getIoType] eq "INPUT"} {
    set diode [odb::dbInst_create $block $diode_master "[$buffer getName]_diode"]
    [$diode findITerm A] connect [$bterm getNet]
    lappend cells $diode
    incr diodes
  }
  set distance [place_beside $cells $pin_x $pin_y [expr {40 * $micron}] [expr {40 * $micron}]]
  if {$distance eq ""} { utl::error FLW 951 "port cells: no free sites near [$bterm getName]" }
  lappend port_cells {*}$cells
  set worst [expr {max($worst, $distance)}]
  incr placed
}
global_connect

# Keep the pin side of every port, and the cells that only the pin side loads
# An output buffer's input is a load on logic that repair may still buffer, and
# a dont_touch load stops that buffering (RSZ-3006), so output buffers stay
# free and are held by their fixed place and their kept pin net.
# The clock nets stay free, since the tree builder starts from them.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND} || [$bterm getName] in $::clock_ports} continue
  [$bterm getNet] setDoNotTouch 1
}
foreach cell $port_cells {
  set output_buffer 0
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isDoNotTouch]} { set output_buffer 1 }
  }
  if {!$output_buffer} { $cell setDoNotTouch 1 }
}
puts "port cells: $placed port buffers and $diodes antenna diodes fixed at their pins, farthest [format %.1f [expr {$worst / double($micron)}]] um"
