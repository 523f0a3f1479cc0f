# Flow constraints

# Leave scan enable free, so that the shift paths get hold repair in the
# functional run. Test mode stays held low: its reset bypass only matters in
# shift, where sign-off times it at 50 ns.
set ::scan_enable_free 1
source [file join $::env(FLOW_SCRIPTS) .. constraints func.sdc]
