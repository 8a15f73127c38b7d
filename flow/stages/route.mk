# Routing
# Clock nets that drive no register stay on M6 and M7.
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/vt_recover.tcl
# Repair setup and hold on global-route parasitics. On run full-pass-b the
# flow's reading there (-61.75 ps) was within 4.1 ps of the routed extraction
# (-65.89 ps), while repair after detailed routing needs a second full route.
export SKIP_INCREMENTAL_REPAIR = 0
