# Clock tree
# The tree builder makes the register trees alone, one for each group of sinks
# with no memory between any two of them. The PRE_CTS hook takes the clock
# gates, memories and divider off the clock nets and splits the sinks into
# those groups, and the POST_CTS hook joins the groups to their lane gate or to
# a trunk from the port, balances them and hangs the rest by arrival. It then
# reads the constraints again with the built tree and repairs setup and hold at
# both corners.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -buf_list BUFx16f_ASAP7_75t_SL -root_buf BUFx16f_ASAP7_75t_SL
export CTS_GATE_CELL = ICGx8DC_ASAP7_75t_SL
export CTS_TRUNK_CELL = BUFx24_ASAP7_75t_SL
export CTS_TRUNK_SPACING = 100
export CTS_DELAY_CELL = BUFx12_ASAP7_75t_L
export CTS_DELAY_STEP = 26
export CTS_MEMORY_CELL = BUFx16f_ASAP7_75t_SL
export CTS_MEMORY_DELAY = 30
export CTS_GATE_DELAY = 30
export CTS_LEAF_CELL = BUFx16f_ASAP7_75t_SL
# Leaves that end this far past the latest branch are hung higher (ps)
export CTS_LATE_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
