# After the floorplan

source $::env(FLOW_SCRIPTS)/scan_replace.tcl
source $::env(FLOW_SCRIPTS)/pins.tcl
source $::env(FLOW_SCRIPTS)/regions.tcl
