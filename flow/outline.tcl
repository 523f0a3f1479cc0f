# Outline from the synthesized netlist

set block [ord::get_db_block]

# Measure the standard cells, leaving out macros and ABC buffers
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match sg13g2_*df* $name]} { incr flops }
}
puts "outline: $flops flops, [format %.0f $cell_area] um2 of standard cells before scan"

# Count the pins of each edge group
set west_east 0
set north 0
set carrier 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {s_axil_*} $name] || [string match {w_*} $name]} { incr west_east }
  if {[string match {m_cell_*} $name]} { incr north }
  if {[string match {s_carrier_*} $name] || [string match {inst_id*} $name]} { incr carrier }
}

# Run the generator
set ::floorplan_file $::env(RESULTS_DIR)/floorplan.tcl
set arguments [list --west-east-pins $west_east --north-pins $north --carrier-pins $carrier --tcl $::floorplan_file]
if {$::env(FLOORPLAN_CELL_AREA) ne ""} {
  lappend arguments --cell-area $::env(FLOORPLAN_CELL_AREA)
} else {
  lappend arguments --synth-area $cell_area --flops $flops
}
puts [exec python3 $::env(FLOW_SCRIPTS)/floorplan.py {*}$arguments]
source $::floorplan_file

# Hand the outline to initialize_floorplan
set ::env(DIE_AREA) $::floorplan(die)
set ::env(CORE_AREA) $::floorplan(core)
