export PLATFORM          = asap7
export DESIGN_NAME       = mac3
export CASE_DIR         := $(abspath $(dir $(DESIGN_CONFIG)))
export VERILOG_FILES     = $(CASE_DIR)/mac3.v
export SDC_FILE          = $(CASE_DIR)/constraint.sdc

# floorplan and placement
export CORE_UTILIZATION  = 50
export PLACE_DENSITY     = 0.60

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
