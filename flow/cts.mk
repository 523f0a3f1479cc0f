# Clock tree settings

export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# Buffer the trunk every 200 um on the upper layers. At 300 um the tree left
# subtree roots driving 16 buffers, over the fanout limit of 8.
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl

export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl

# Repair hold to 0.15 ns after the tree and at global route
# On run R07 the placement estimate read a median 0.009 ns and a 99th
# percentile 0.111 ns more hold slack than sign-off's extraction, over the
# 3,391 endpoints under 0.4 ns at the fast corner. The worst, up to 0.25 ns on
# SRAM data inputs, are left to the repair on the routed database.
export HOLD_SLACK_MARGIN = 0.15
