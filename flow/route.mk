# Routing settings

export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_global_route.tcl
