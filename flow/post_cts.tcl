# After the clock tree

# Connect the new clock buffers to the supplies
global_connect

# Read the constraints again on the built tree, so that every port delay
# counts from the registers' mean clock arrival at each corner
set ::clock_tree_built 1
read_sdc $::env(CRIMPER_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
