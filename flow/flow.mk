# Flow stages through placement

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
FLOW_WORK ?= build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/entropy_encoder/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
GRADE = build/flow/grade/long_life.tcl

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after the design's
# configuration, so the list goes on the command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

RTL_LIST = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
NETLIST_INPUTS = $(if $(RTL_FILES),$(RTL_FILES),$(RTL_LIST)) flow/config.mk flow/scripts/keep_units.tcl
CONSTRAINT_INPUTS = $(FLOW_RESULTS)/1_2_yosys.v $(wildcard flow/constraints/*.sdc) flow/scripts/unit_cells.tcl $(GRADE)
FLOORPLAN_INPUTS = $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc flow/config.mk \
    $(addprefix flow/scripts/,footprint.tcl outline.tcl floorplan.tcl macros.tcl tapcell.tcl pdn.tcl scan_flops.tcl)
PLACE_INPUTS = $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc flow/config.mk \
    flow/scripts/place_fanout.tcl flow/scripts/place_repair.tcl flow/scripts/place_ports.tcl flow/scripts/place_supply.tcl
CTS_INPUTS = $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc flow/config.mk flow/stages/cts.mk \
    flow/constraints/flow.sdc $(addprefix flow/scripts/,scan_chains.tcl cts_prepare.tcl cts_finish.tcl memory_m6.tcl)
GRT_INPUTS = $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc flow/config.mk flow/stages/route.mk \
    flow/scripts/vt_recover.tcl flow/scripts/grt_prepare.tcl flow/scripts/memory_m6.tcl
ROUTE_INPUTS = $(FLOW_RESULTS)/5_1_grt.odb flow/config.mk flow/stages/route.mk
ECO_INPUTS = $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_1_grt.sdc flow/config.mk flow/stages/eco.mk \
    flow/scripts/eco.tcl flow/scripts/eco_procs.tcl
ECO_SLEW_INPUTS = $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.spef $(FLOW_RESULTS)/5_1_grt.sdc flow/config.mk flow/stages/eco.mk \
    flow/scripts/eco_slew.tcl flow/scripts/eco_procs.tcl $(GRADE)
FINAL_INPUTS = $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc flow/config.mk flow/stages/final.mk \
    flow/scripts/final_prepare.tcl

# Each stage writes its SDC beside its database
$(FLOW_RESULTS)/1_synth.sdc: $(FLOW_RESULTS)/1_synth.odb ;
$(FLOW_RESULTS)/2_floorplan.sdc: $(FLOW_RESULTS)/2_floorplan.odb ;
$(FLOW_RESULTS)/3_place.sdc: $(FLOW_RESULTS)/3_place.odb ;
$(FLOW_RESULTS)/4_cts.sdc: $(FLOW_RESULTS)/4_cts.odb ;
$(FLOW_RESULTS)/5_route.sdc: $(FLOW_RESULTS)/5_route.odb ;
$(FLOW_RESULTS)/5_4_eco.spef: $(FLOW_RESULTS)/5_4_eco.odb ;

# Rewrite a stage's hash only when its inputs' content changed
# Make then reruns the stage only when the hash file is newer than the stage's database.
define update_hash
	@mkdir -p $(FLOW_STAMPS)
	@(sha256sum $(1); echo "$(2)") | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(notdir $(basename $@)) inputs changed"; fi
endef

.PHONY: grade synth floorplan pins place pin-check place-check cts grt route final clock-check design-check scan-en-paths FORCE

# Long-life grade
grade:
	@FLOW_HOME=$(FLOW_HOME) tclsh flow/grade/long_life.tcl $(GRADE)

$(GRADE): FORCE
	@FLOW_HOME=$(FLOW_HOME) tclsh flow/grade/long_life.tcl $(GRADE)

# Synthesis
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_STAMPS)/netlist.hash: $(NETLIST_INPUTS) FORCE
	$(call update_hash,$(NETLIST_INPUTS),LANES=$(LANES) KEEP_UNITS=$(KEEP_UNITS) $(DONT_USE))

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/netlist.hash
	@echo "flow: synthesis ($$(date +%H:%M:%S))"
	$(ORFS) clean_synth
	$(ORFS) $(CURDIR)/$(FLOW_RESULTS)/1_2_yosys.v
	@echo "flow: synthesis done ($$(date +%H:%M:%S))"

# Read the netlist with the constraints
# A change of constraints alone reruns only this step, with a fresh copy of the SDC.
$(FLOW_STAMPS)/constraints.hash: $(CONSTRAINT_INPUTS) FORCE
	$(call update_hash,$(CONSTRAINT_INPUTS),)

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/constraints.hash
	cp flow/constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	@echo "flow: cells per unit in $(FLOW_WORK)/reports/asap7/entropy_encoder/base/synth_units.txt"

# Floorplan, macros, taps, power grid and scan flops
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_STAMPS)/floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call update_hash,$(FLOORPLAN_INPUTS),)

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.hash
	@echo "flow: floorplan ($$(date +%H:%M:%S))"
	$(ORFS) do-floorplan
	@echo "flow: floorplan done ($$(date +%H:%M:%S))"

# Global placement, repair and detailed placement
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_STAMPS)/place.hash: $(PLACE_INPUTS) FORCE
	$(call update_hash,$(PLACE_INPUTS),)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.hash
	@echo "flow: placement ($$(date +%H:%M:%S))"
	$(ORFS) do-place
	@echo "flow: placement done ($$(date +%H:%M:%S))"

# Pins placed, cells at their first global placement
# CI stops here: the timing-driven placement and its repair take another 40 minutes.
pins: $(FLOW_RESULTS)/3_2_place_iop.odb

$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_STAMPS)/place.hash
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

# Checks on a placed database
# Every check runs, and the target fails at the end if any of them failed.
define place_checks
	@status=0; \
	for mode in flow func func_unaged shift shift_unaged; do \
	    echo "flow: constraint check, $$mode ($$(date +%H:%M:%S))"; \
	    FLOW_RESULTS=$(FLOW_RESULTS) CHECK_ODB=$(1) CHECK_LEGAL=$(2) CHECK_MODE=$$mode \
	        openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/checks/constraints.tcl || status=1; \
	done; \
	echo "flow: early sign-off ($$(date +%H:%M:%S))"; \
	signoff run signoff/entropy_encoder.toml --early $(1) --out build/signoff_early || status=1; \
	echo "flow: floorplan and scan check ($$(date +%H:%M:%S))"; \
	FLOW_RESULTS=$(FLOW_RESULTS) CHECK_ODB=$(1) openroad -exit -no_init -no_splash flow/checks/floorplan_check.tcl || status=1; \
	echo "flow: checks done ($$(date +%H:%M:%S))"; \
	exit $$status
endef

place-check: $(FLOW_RESULTS)/3_place.odb $(GRADE)
	$(call place_checks,$(FLOW_RESULTS)/3_place.odb,1)

pin-check: $(FLOW_RESULTS)/3_2_place_iop.odb $(GRADE)
	$(call place_checks,$(FLOW_RESULTS)/3_2_place_iop.odb,0)

# Clock tree with scan chains, then setup and hold repair
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_STAMPS)/cts.hash: $(CTS_INPUTS) FORCE
	$(call update_hash,$(CTS_INPUTS),)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.hash
	@echo "flow: clock tree ($$(date +%H:%M:%S))"
	$(ORFS) do-cts
	@echo "flow: clock tree done ($$(date +%H:%M:%S))"

# Global routing with repair and antenna diodes
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_STAMPS)/grt.hash: $(GRT_INPUTS) FORCE
	$(call update_hash,$(GRT_INPUTS),)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/grt.hash
	@echo "flow: global route ($$(date +%H:%M:%S))"
	$(ORFS) do-5_1_grt
	@echo "flow: global route done ($$(date +%H:%M:%S))"

# Detailed routing and fill cells
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_STAMPS)/route.hash: $(ROUTE_INPUTS) FORCE
	$(call update_hash,$(ROUTE_INPUTS),)

# Detailed routing peaked at 47.8 GB on 12 threads with up to 18 GB more in
# swap (run full-pass-m), so it needs this much free memory and swap together
# before it starts. Where they fall short, the guard adds a swap file of
# ROUTE_SWAP_GB in the build folder for the detailed route and deletes it
# afterwards (root only; ROUTE_SWAP=off stops instead).
ROUTE_MEMORY_GB ?= 56
ROUTE_SWAP ?= auto
ROUTE_SWAP_GB ?= 48
ROUTE_SWAP_FILE ?= $(CURDIR)/build/route.swap

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_STAMPS)/route.hash
	@echo "flow: detailed route ($$(date +%H:%M:%S))"
	ROUTE_MEMORY_GB=$(ROUTE_MEMORY_GB) ROUTE_SWAP=$(ROUTE_SWAP) ROUTE_SWAP_GB=$(ROUTE_SWAP_GB) \
	    ROUTE_SWAP_FILE=$(ROUTE_SWAP_FILE) bash flow/scripts/route_memory.sh -- \
	    $(ORFS) do-5_2_route do-5_3_fillcell
	@echo "flow: detailed route done ($$(date +%H:%M:%S))"

# Timing ECO on the routed database (threshold-voltage swaps), which writes
# 5_4_eco.odb, and the transition ECO (buffers, routed incrementally), which
# writes 5_route.odb
include flow/stages/eco.mk

$(FLOW_STAMPS)/eco.hash: $(ECO_INPUTS) FORCE
	$(call update_hash,$(ECO_INPUTS),)

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_STAMPS)/eco.hash
	@echo "flow: timing ECO ($$(date +%H:%M:%S))"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	@echo "flow: timing ECO done ($$(date +%H:%M:%S))"

$(FLOW_STAMPS)/eco_slew.hash: $(ECO_SLEW_INPUTS) FORCE
	$(call update_hash,$(ECO_SLEW_INPUTS),)

$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/eco_slew.hash
	@echo "flow: transition ECO ($$(date +%H:%M:%S))"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_eco_slew
	$(ORFS) do-5_route.sdc
	@echo "flow: transition ECO done ($$(date +%H:%M:%S))"

# Density fill, final report and layout
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_STAMPS)/final.hash: $(FINAL_INPUTS) FORCE
	$(call update_hash,$(FINAL_INPUTS),)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/final.hash
	@echo "flow: final ($$(date +%H:%M:%S))"
	$(ORFS) do-finish
	$(ORFS) do-gds
	@echo "flow: final done ($$(date +%H:%M:%S))"

# Clock tree checks at each corner and mode on the final layout
CLOCK_CHECK_MODES = func func_unaged shift shift_unaged

clock-check: $(FLOW_RESULTS)/6_final.gds $(GRADE)
	@status=0; \
	for corner in slow fast; do for mode in $(CLOCK_CHECK_MODES); do \
	    echo "flow: clock check, $$corner $$mode ($$(date +%H:%M:%S))"; \
	    FLOW_RESULTS=$(FLOW_RESULTS) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    CHECK_SPEF=$(wildcard $(FLOW_RESULTS)/6_final.spef) \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/checks/clock_check.tcl || status=1; \
	done; done; exit $$status

# Paths from scan_en in the shift modes at each corner on the final layout
# A report of the worst setup and hold path and the endpoints reached; sign-off's slack items judge them.
SCAN_EN_MODES = shift shift_unaged

scan-en-paths: $(FLOW_RESULTS)/6_final.gds
	@status=0; \
	for corner in slow fast; do for mode in $(SCAN_EN_MODES); do \
	    FLOW_RESULTS=$(FLOW_RESULTS) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	    CHECK_SPEF=$(wildcard $(FLOW_RESULTS)/6_final.spef) \
	    openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/scripts/scan_en_paths.tcl || status=1; \
	done; done; exit $$status

# Vt mix and utilization of the L on the final layout
design-check: $(FLOW_RESULTS)/6_final.gds
	FLOW_RESULTS=$(FLOW_RESULTS) openroad -exit -no_init -no_splash flow/checks/design_check.tcl
