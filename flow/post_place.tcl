# After detailed placement

source $::env(FLOW_SCRIPTS)/place_ties.tcl
detailed_placement

# Repair setup on ideal clocks, so that the tree starts from a placement near closure
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement

# Connect the supplies of the cells that placement and repair added
global_connect
