# Before global routing

set block [ord::get_db_block]

# Keep the clock trunk on the upper layers
# The router applies this range to non-leaf clock nets only, which are the nets
# that flow/pre_cts.tcl sized for these layers. Leaf nets stay on the signal
# layers. Metal4 is needed for the vertical runs, because the TopMetal1 grid
# stripes close whole columns of routing cells to a trunk held to TopMetal1.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-TopMetal1

# Estimate Metal5 at the capacitance that the extraction reads
# The platform gives Metal5 0.086 fF/um. On run R10 the kit's extraction read
# 0.17 fF/um on average by a fit over 7,962 routed nets, and 0.18 to 0.26 fF/um
# on single nets that run over 95% on Metal5 beside other long runs across the
# central band. The repair after global routing therefore saw those nets at
# about half their extracted capacitance, and 17 were left over the limit at
# sign-off (doc/plan.rst, "Repair margins"). The estimate takes the upper end.
# The platform's values for Metal2 to Metal4 lie above R10's fit and stay.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.6E-04

# Derate the lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
