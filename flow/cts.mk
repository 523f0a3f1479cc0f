# Clock tree settings

export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# Buffer the trunk every 200 um on the upper layers. At 300 um the tree left
# subtree roots driving 16 buffers, over the fanout limit of 8.
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl

# Repair hold to 0.25 ns after the tree and at global route. The extracted
# routed design read up to 0.2 ns less hold slack than the global-route
# estimate, mostly on scan paths between neighbouring registers.
export HOLD_SLACK_MARGIN = 0.25
