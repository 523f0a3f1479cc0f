# Power grid

source $::env(RESULTS_DIR)/floorplan.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The TopMetal1 stripes are the block's supply pins, and the chip reaches them
# from TopMetal2, so nothing is drawn on TopMetal2 here. Metal5 carries straps
# only over the SRAMs, which leaves it free in the band for the west-east crossing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
lassign $::floorplan(top_stripe) width pitch
add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch \
  -spacing [expr {$pitch / 2 - $width}] -offset [expr {$pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4, and VDD! only reaches 38.8 um in
# from the pin edge. Straps at 30 um always cross that stretch, in either orientation.
lassign $::floorplan(macro_strap) width pitch
define_pdn_grid -name sram -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width $width -pitch $pitch \
  -spacing [expr {$pitch / 2 - $width}] -offset [expr {$pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
