# Routing settings

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl

# Repair hold once more after global routing, on the fitted layer estimate
# The flow's margin of 0.15 ns holds everywhere; the SRAM inputs get 0.05 ns
# more, since on trial m1 their hold slack at global route, on the fitted
# estimate, read at most 0.178 ns more than sign-off's at the fast corner.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl
export SRAM_HOLD_EXTRA = 0.05

# Balance the clock leaves again on the global routes: every leaf whose
# sinks lie more than this before the latest sequential sink of its clock is
# delayed (flow/skew_global_route.tcl)
export GRT_SKEW_WINDOW = 0.30

# Repair antennas after detailed routing for up to ten rounds, each a diode
# per violating net and a detailed routing of the changed nets. Trial d1
# went 38, 6, 4, 1, 1 and 2 violations over the default five rounds, and the
# last two reached sign-off's antenna check.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 10

# Fix the kept cells again after the antenna repair's legalization
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_detail_route.tcl
