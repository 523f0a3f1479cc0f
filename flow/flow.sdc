# Flow constraints

# Leave scan enable and test mode free, so that their paths to the scan flops,
# clock gates and reset bypasses get hold repair in the functional run.
set ::scan_enable_free 1
set ::test_mode_free 1
source [file join $::env(FLOW_SCRIPTS) .. constraints func.sdc]

# Repair e_scan_en with 0.5 ns to spare
# Its path leaves the west-edge register on the scan enable's buffer tree and
# crosses the die to the east pin. On the trial of 4b32d4e it kept only
# 0.15 ns of the 4.0 ns budget on the placement estimate, and its 6.4 ns
# clock-to-output arc came to 2.8% of the period from the layout's derated
# figure, against the views' bound of 3%.
set_output_delay {*}[at_mean_arrival core_clk] -max 7.588 [get_ports e_scan_en]
