# Clock tree
# The tree is built without repair; the POST_CTS hook sources the constraints
# again with the tree's latencies and repairs setup and hold at both corners.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
