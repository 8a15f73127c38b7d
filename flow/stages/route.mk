# Routing
# Clock nets that drive no register stay on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/vt_recover.tcl
# Skip repair after global routing for now. After the tree, setup repair stopped
# gaining long before its passes ended, and a bounded repair here is not written yet.
export SKIP_INCREMENTAL_REPAIR = 1
