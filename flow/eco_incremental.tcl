# Trial e2: repair the routed database and route only the changed nets
#
# Not part of any make target. Trial e2 sourced it as the fill-cell step's
# PRE_FILLCELL_TCL on R10's 5_2_route.odb (runs/r11_signoff.rst):
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/config.mk WORK_HOME=... \
#     PRE_FILLCELL_TCL=flow/eco_incremental.tcl do-5_3_fillcell
# It extracts the routed wires with the kit's rules, repairs the nets that
# miss, and clears the wires of the changed nets only. The detailed router
# did not complete: it stopped with DRT-1010 on 45 untouched nets, and with
# the nets that carry extended wire points cleared as well, it routed every
# net again from its guides over the standing wires (366,178 violations after
# its first pass), and the trial was stopped.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Extract the routed wires as sign-off does
# The kit's extraction rules carry no cut resistance, so each cut layer takes
# its RESISTANCE from the technology LEF. Sign-off scales the extracted
# capacitance by 1.12 at the slow corner, which the margins below cover.
proc ::eco_cut_resistances {} {
  set resistances [dict create]
  set layer ""
  set cut 0
  set fh [open $::env(TECH_LEF)]
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $fh
  if {[dict size $resistances] == 0} {
    error "eco: no cut resistance in $::env(TECH_LEF)"
  }
  return $resistances
}

proc ::eco_extract {spef} {
  dict for {layer ohms} [::eco_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

proc ::eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

::eco_extract $::env(RESULTS_DIR)/5_3_eco_before.spef
::eco_report "routed, extracted"

# Note every cell, its master and its place before the repair
set ::eco_before [dict create]
foreach inst [$block getInsts] {
  dict set ::eco_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc ::eco_changed {inst} {
  set name [$inst getName]
  if {![dict exists $::eco_before $name]} { return 1 }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  return [expr {[dict get $::eco_before $name] ne $now}]
}

# Repair capacitance and slew on the extracted wires
# Nets that the repair does not touch keep their extracted parasitics. New
# nets are estimated, which warns EST-0027.
global_route -start_incremental
repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -verbose

# Legalize only the new and resized cells
# Every unchanged cell is locked while the placer runs, so that no routed
# neighbour moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [::eco_changed $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Route again only the nets whose pins changed
# A net of a new, resized or moved cell loses its wires; the global router
# gives it new guides and the detailed router routes it among the others.
set changed_insts 0
set touched [dict create]
foreach inst [$block getInsts] {
  if {![::eco_changed $inst]} continue
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set touched [$net getName] $net
  }
}
# The detailed router cannot read back every wire that it wrote: on R10's
# routed database it stopped with DRT-1010 (a non-orthogonal wire) on 45 nets
# whose paths carry a point with a wire extension, at SRAM and port pins.
# Every net with such a point is routed again as well.
proc ::eco_has_extension {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} { return 0 }
    if {$op == $odb::dbWireDecoder_POINT_EXT} { return 1 }
  }
}
set extended 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [dict exists $touched [$net getName]]} continue
  if {[::eco_has_extension $net]} {
    dict set touched [$net getName] $net
    incr extended
  }
}
puts "eco: $extended further nets with extended wire points to route again"
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed_insts cells added, resized or moved; wires of $destroyed of [dict size $touched] nets destroyed"
global_route -end_incremental

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1] $route_args]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets after the repair"
}

::eco_extract $::env(RESULTS_DIR)/5_3_eco_after.spef
::eco_report "after the repair"
