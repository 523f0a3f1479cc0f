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
source scripts/spef_names.tcl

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
    spef_names_bare
    read_spef $::env(VIEWS_SPEF)
    spef_names_restore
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

# Read the functional constraints, driver and derates included
# write_timing_model keeps set_driving_cell, and takes every input check at the
# slew that the driver gives into the port's net, as sign-off does. The driver's
# own delay stays out of the checks, since the reader's timer adds it at the port.
read_sdc constraints/func.sdc
if {!$ideal} { set_propagated_clock [all_clocks] }

# Read the parasitics again, since set_load came after the first read
load_parasitics

# Write the model from the nominal delays
# write_timing_model sets the SDC's derates aside. This model keeps its delay arcs,
# to which the reader's own cell derate applies as to any cell.
set work $::env(VIEWS_WORK)
set nominal_lib $work/${design}_${corner}_nominal.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $nominal_lib

proc read_lines {path} {
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  return $lines
}

# Find the derates of the SDC
set derates {early,cell 1.0 late,cell 1.0 early,net 1.0 late,net 1.0}
foreach line [lsearch -all -inline -regexp [read_lines constraints/func.sdc] {^\s*set_timing_derate\s}] {
  if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> side factor kind]} {
    error "views: cannot fold this derate into the model: $line"
  }
  dict set derates $side,$kind $factor
}
puts "views: derates $derates"

# Scale the min and max values of one SDF line
proc derate_line {line early late} {
  set result ""
  set at 0
  foreach {whole min max} [regexp -all -inline -indices {\(([-0-9.eE+]+)::([-0-9.eE+]+)\)} $line] {
    append result [string range $line $at [expr {[lindex $whole 0] - 1}]]
    set fast [expr {[string range $line {*}$min] * $early}]
    set slow [expr {[string range $line {*}$max] * $late}]
    append result [format "(%.6f::%.6f)" $fast $slow]
    set at [expr {[lindex $whole 1] + 1}]
  }
  return "$result[string range $line $at end]"
}

# Annotate the derated delays
# No cell derate of the reader reaches a setup or hold check, so the checks must
# hold the macro's derate. The session writes its delays as SDF, scales them by
# the derates and reads them back. The outputs are unloaded first, because the
# model adds the load through its own tables.
set_load 0 [all_outputs]
set plain_sdf $work/${design}_$corner.sdf
set derated_sdf $work/${design}_${corner}_derated.sdf
write_sdf -digits 6 -no_timestamp $plain_sdf
set source [open $plain_sdf]
set copy [open $derated_sdf w]
while {[gets $source line] >= 0} {
  # Unescape the slashes of flat names, which read_sdf -unescaped_dividers finds
  set line [string map {\\/ /} $line]
  if {[string match *IOPATH* $line]} {
    set line [derate_line $line [dict get $derates early,cell] [dict get $derates late,cell]]
  } elseif {[string match *INTERCONNECT* $line]} {
    set line [derate_line $line [dict get $derates early,net] [dict get $derates late,net]]
  }
  puts $copy $line
}
close $source
close $copy
read_sdf -unescaped_dividers $derated_sdf
unset_timing_derate

# Stop on any arc left unannotated
with_output_to_variable annotation { report_annotated_delay -cell -net }
if {![regexp -line {^\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $annotation -> total annotated missing] || $missing != 0} {
  puts $annotation
  error "views: the derated SDF left arcs unannotated"
}
puts "views: derated delays annotated on all $total arcs"

# Write the model from the derated delays
set derated_lib $work/${design}_${corner}_derated.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $derated_lib

# Find the check values of a model, by line, as pin, clock pin, check and edge
proc check_lines {lines} {
  set found {}
  set index 0
  set pin ""
  set clock ""
  set check ""
  set edge ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      set check [expr {[regexp {^(setup|hold)_} $type] ? $type : ""}]
    } elseif {[regexp {^\s*(rise|fall)_constraint\(([^)]*)\)} $line -> edge table]} {
      if {$check ne "" && $table ne "scalar"} { error "views: the $check check of $pin is a table, not a scalar" }
    } elseif {$check ne "" && [regexp {^\s*values\("[^"]+"\)} $line]} {
      dict set found $index [list $pin $clock $check $edge]
    }
    incr index
  }
  return $found
}

# Collect the derated checks
set derated_lines [read_lines $derated_lib]
set derated_checks {}
dict for {index key} [check_lines $derated_lines] {
  regexp {values\("([^"]+)"\)} [lindex $derated_lines $index] -> value
  dict set derated_checks $key $value
}

# Put them into the nominal model
set lines [read_lines $nominal_lib]
set nominal_checks [check_lines $lines]
if {[lsort [dict values $nominal_checks]] ne [lsort [dict keys $derated_checks]]} {
  error "views: the nominal and derated models hold different checks"
}
dict for {index key} $nominal_checks {
  set value [dict get $derated_checks $key]
  lset lines $index [regsub {values\("[^"]+"\)} [lindex $lines $index] "values(\"$value\")"]
}
set copy [open $out/${design}_$corner.lib w]
puts -nonewline $copy [join $lines \n]
close $copy
puts "views: took [dict size $nominal_checks] input checks from the derated model"

set label [expr {$estimated || $ideal ? " (trial)" : ""}]
puts "views: wrote ${design}_$corner.lib$label"
