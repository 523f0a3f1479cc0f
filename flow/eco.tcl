# Repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Read the constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(CRIMPER_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires
# The extraction rules carry no via resistance, so the cuts get the platform's values per cut.
proc extract_routed {} {
  foreach {layer ohms} {Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
}
extract_routed

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "routed, extracted"

# Note every cell and its place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair electrical limits, then hold, then setup
# The margins cover sign-off's slow-corner scaling of the extracted capacitance
# (1.12) and the longer wires of the second routing, which took a net repaired
# with 20% margin on R08 to 326 fF against 300 at sign-off. The hold margin
# leaves room for the difference between the platform's and sign-off's extraction.
remove_fillers
global_route -start_incremental
source $::env(FLOW_SCRIPTS)/place_ties.tcl
repair_design -cap_margin 35 -slew_margin 35 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
repair_timing -setup -setup_margin 0.0 -verbose

# Repair the limits again
# Timing repair left a few nets over the fanout limit of 8 on run R08.
repair_design -cap_margin 35 -slew_margin 35 -verbose
detailed_placement
check_placement -verbose

# Destroy every signal and clock wire
# Routing only the changed nets on the routed database left the router with
# 389,419 violations after its first pass, against 983 for the whole design
# from guides, so the whole design is routed again from the updated guides.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} { incr changed }
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  odb::dbWire_destroy $wire
  incr destroyed
}
puts "eco: $changed cells added, moved or resized, $destroyed nets to route again"
global_route -end_incremental

# Route the changed nets and repair antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

extract_routed
report_state "after the repair"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
