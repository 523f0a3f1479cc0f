# Hand-off views of the routed macro

set kind $::env(VIEWS_KIND)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set design crimper_sfc
puts "views: $kind at $corner from [file tail $::env(VIEWS_DB)]"

# Load the corner's cells and memories
set stdcell_suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell_suffix.lib
foreach macro {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
read_db $::env(VIEWS_DB)

# Write the abstract and the netlist
if {$kind eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $out/$design.v
  puts "views: wrote $design.lef and $design.v"
  exit
}

# Extract the nominal parasitics
# The rules carry no via resistance, so the cuts get the platform's values per cut.
if {$kind eq "spef"} {
  foreach {layer ohms} {Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $out/$design.nominal.spef
  if {![file exists $out/$design.nominal.spef]} {
    error "views: extraction found no routed net in [file tail $::env(VIEWS_DB)]"
  }
  puts "views: wrote $design.nominal.spef"
  exit
}

# Read the parasitics
# A database without wires gets estimated parasitics, and one without a tree (VIEWS_IDEAL) ideal clocks.
proc load_parasitics {} {
  if {[info exists ::env(VIEWS_SPEF)] && $::env(VIEWS_SPEF) ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEWS_SPEF)] 1]
    read_spef $::env(VIEWS_SPEF)
    sta::set_path_divider /
  } else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
}
set estimated [expr {![info exists ::env(VIEWS_SPEF)] || $::env(VIEWS_SPEF) eq ""}]
set ideal [expr {[info exists ::env(VIEWS_IDEAL)] && $::env(VIEWS_IDEAL) ne ""}]
load_parasitics
if {!$ideal} { set ::clock_tree_built 1 }

# Write the constraints of one mode as the timer read them
if {$kind eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  read_sdc constraints/$mode.sdc
  if {!$ideal} { set_propagated_clock [all_clocks] }
  write_sdc -digits 4 $out/${design}_$mode.sdc
  puts "views: wrote ${design}_$mode.sdc"
  exit
}

# Build the model's constraints from the functional SDC
# write_timing_model counts the input driver into every arc, so the model is
# written from a copy of the SDC without set_driving_cell.
set source [open constraints/func.sdc]
set model_sdc [file join $::env(VIEWS_WORK) model_func.sdc]
set copy [open $model_sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} { puts $copy $line }
}
close $source
close $copy
read_sdc $model_sdc
if {!$ideal} { set_propagated_clock [all_clocks] }

# Read the parasitics again, since set_load came after the first read
load_parasitics

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
set label [expr {$estimated || $ideal ? " (trial)" : ""}]
puts "views: wrote ${design}_$corner.lib$label"
