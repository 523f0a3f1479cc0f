# Flow constraints

# Leave scan enable and test mode free, so that their paths to the scan flops,
# clock gates and reset bypasses get hold repair in the functional run.
set ::scan_enable_free 1
set ::test_mode_free 1
source [file join $::env(FLOW_SCRIPTS) .. constraints func.sdc]
