# Routing
# Clock nets that drive no register stay on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/vt_recover.tcl
