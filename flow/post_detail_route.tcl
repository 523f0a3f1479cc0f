# After detailed routing

source $::env(FLOW_SCRIPTS)/fixed_cells.tcl
