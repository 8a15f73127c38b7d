# Residual entropy encoder on ASAP7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

export DESIGN_NAME = entropy_encoder
export DESIGN_NICKNAME = entropy_encoder
export PLATFORM = asap7

# Design sources
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
RTL_FILES ?= $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print(' '.join('$(PROJECT_DIR)/' + f for f in d['files']))")
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
# LANES on the command line overrides the RTL's default
export VERILOG_TOP_PARAMS = $(if $(LANES),LANES $(LANES),)

# Memories
MACRO_NAMES = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# Constraints and long-life grade
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Corners: synthesis maps at SS, the stages from floorplan on repair at SS and FF
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. DFFHQx4 has no scan twin and is
# barred on the command line (flow.mk), because the platform resets DONT_USE_CELLS.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/keep_units.tcl
export KEEP_UNITS ?= encoder_lane coefficient_input run_length_coder symbol_writer \
    histogram_unit table_builder second_pass bit_packer lane_output size_unit \
    payload_arbiter config_registers clock_reset clock_mux
export SYNTH_MEMORY_MAX_BITS = 8192
export POST_SYNTH_TCL = $(FLOW_DIR)/scripts/unit_cells.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/place_ports.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/place_fanout.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_supply.tcl
export SKIP_REPORT_METRICS = 1

# Layout
export GDS_ALLOW_EMPTY = fake.*


# Stages after placement
include $(FLOW_DIR)/stages/cts.mk
include $(FLOW_DIR)/stages/route.mk
include $(FLOW_DIR)/stages/final.mk
