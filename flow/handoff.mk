# Hand-off views

HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 1
HANDOFF_ODB = $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS = $(FLOW_RESULTS)/6_final.gds
HANDOFF_SPEF_CORNERS = SS TT FF
HANDOFF_MODELS = func_SS func_unaged_SS func_FF shift_SS shift_FF
HANDOFF_SDC_MODES = func func_unaged shift shift_unaged
HANDOFF_CLOCK_RUNS = $(foreach corner,slow fast,$(foreach mode,func func_unaged shift shift_unaged,$(corner)_$(mode)))
HANDOFF_CHECK = $(PYTHON) flow/handoff/check_views.py

# Run one OpenROAD session with its log, time and peak memory
# $(1) log name, $(2) script, $(3) environment
define handoff_session
	@echo "handoff: $(1) ($$(date +%H:%M:%S))"
	@mkdir -p $(HANDOFF_OUT)/logs
	@if ! $(3) /usr/bin/time -f "%e %M" -o $(HANDOFF_OUT)/logs/$(1).time \
	    openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(2) >$(HANDOFF_OUT)/logs/$(1).log 2>&1; then \
	    echo "handoff: FAIL $(1): see $(HANDOFF_OUT)/logs/$(1).log"; exit 1; fi
	@read seconds kilobytes < <(tail -1 $(HANDOFF_OUT)/logs/$(1).time); \
	    echo "handoff: $(1) done in $$seconds s, peak $$((kilobytes / 1024)) MB"
endef

.PHONY: handoff

handoff: $(HANDOFF_OUT)/checks/database.done $(HANDOFF_OUT)/checks/views.done $(HANDOFF_OUT)/checks/spef.done \
    $(addprefix $(HANDOFF_OUT)/checks/model_,$(addsuffix .done,$(HANDOFF_MODELS))) \
    $(addprefix $(HANDOFF_OUT)/sdc/,$(addsuffix .sdc,$(HANDOFF_SDC_MODES))) \
    $(HANDOFF_OUT)/checks/grade.done $(HANDOFF_OUT)/clock/clock_report.txt
	@cat $(HANDOFF_OUT)/checks/*.log | grep -h "^handoff_check: " > $(HANDOFF_OUT)/checks.txt
	@cd $(HANDOFF_OUT) && find . -type f ! -path "./logs/*" ! -path "./facts/*" ! -path "./checks/*" \
	    ! -path "./clock/*_*/*" ! -name checks.txt ! -name manifest.txt ! -name inputs.hash | sort | xargs sha256sum > manifest.txt
	@echo "handoff: $$(grep -c ' PASS ' $(HANDOFF_OUT)/checks.txt) view checks passed, views in $(HANDOFF_OUT) ($$(date +%H:%M:%S))"

# Take the final layout as it stands
# The hand-off never builds the layout, so the flow's own targets are no
# prerequisites here. The views are written again when the layout's content changes.
$(HANDOFF_OUT)/inputs.hash: $(GRADE) FORCE
	@for file in $(HANDOFF_ODB) $(HANDOFF_GDS); do \
	    if [ ! -f $$file ]; then echo "handoff: FAIL $$file is missing (make final first)"; exit 1; fi; \
	done
	@mkdir -p $(addprefix $(HANDOFF_OUT)/,checks database facts lef lib logs sdc spef verilog grade clock)
	@sha256sum $(HANDOFF_ODB) $(HANDOFF_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: new layout $(HANDOFF_ODB)"; fi

# Database and layout as sign-off reads them
$(HANDOFF_OUT)/checks/database.done: $(HANDOFF_OUT)/inputs.hash
	cp $(HANDOFF_ODB) $(HANDOFF_OUT)/database/entropy_encoder.odb
	cp $(HANDOFF_GDS) $(HANDOFF_OUT)/database/entropy_encoder.gds
	@touch $@

# Abstract and netlists, each checked against the database
$(HANDOFF_OUT)/checks/views.done: $(HANDOFF_OUT)/inputs.hash flow/handoff/views.tcl flow/handoff/check_views.py
	$(call handoff_session,views,flow/handoff/views.tcl,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_OUT))
	@$(HANDOFF_CHECK) lef $(HANDOFF_OUT)/lef/entropy_encoder.lef $(HANDOFF_OUT)/facts/layout.json \
	    | tee $(HANDOFF_OUT)/checks/lef.log; test $${PIPESTATUS[0]} -eq 0
	@$(HANDOFF_CHECK) netlist $(HANDOFF_OUT)/verilog/entropy_encoder.v $(HANDOFF_OUT)/facts/layout.json \
	    | tee $(HANDOFF_OUT)/checks/netlist.log; test $${PIPESTATUS[0]} -eq 0
	@$(HANDOFF_CHECK) netlist --physical $(HANDOFF_OUT)/verilog/entropy_encoder_physical.v $(HANDOFF_OUT)/facts/layout.json \
	    | tee -a $(HANDOFF_OUT)/checks/netlist.log; test $${PIPESTATUS[0]} -eq 0
	@touch $@

# Parasitics of every corner
# The platform has one set of extraction rules, so each corner's file holds the same extraction.
$(HANDOFF_OUT)/checks/spef.done: $(HANDOFF_OUT)/inputs.hash flow/handoff/extract.tcl flow/handoff/check_views.py
	$(call handoff_session,extract,flow/handoff/extract.tcl,HANDOFF_ODB=$(HANDOFF_ODB) \
	    HANDOFF_SPEF=$(HANDOFF_OUT)/spef/entropy_encoder_SS.spef HANDOFF_FACTS=$(HANDOFF_OUT)/facts/spef.json)
	@for corner in $(filter-out SS,$(HANDOFF_SPEF_CORNERS)); do \
	    cp $(HANDOFF_OUT)/spef/entropy_encoder_SS.spef $(HANDOFF_OUT)/spef/entropy_encoder_$$corner.spef; \
	done
	@rm -f $(HANDOFF_OUT)/checks/spef.log
	@for corner in $(HANDOFF_SPEF_CORNERS); do \
	    $(HANDOFF_CHECK) spef --corner $$corner $(HANDOFF_OUT)/spef/entropy_encoder_$$corner.spef $(HANDOFF_OUT)/facts/spef.json \
	        | tee -a $(HANDOFF_OUT)/checks/spef.log; test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done
	@touch $@

# Timing model of each mode and corner, checked against a timing of the database
# Each model runs in its own session, without the SDC's driving cells. The
# written model is checked against the database timed without derates, which
# the writer leaves out, then given the derates and checked against the
# database as the mode times it.
$(HANDOFF_OUT)/checks/model_%.done: $(HANDOFF_OUT)/checks/spef.done flow/handoff/model.tcl flow/scripts/corner_libraries.tcl flow/handoff/check_views.py $(GRADE) \
    $(wildcard flow/constraints/*.sdc)
	$(call handoff_session,model_$*,flow/handoff/model.tcl,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_OUT) \
	    HANDOFF_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) HANDOFF_CORNER=$(lastword $(subst _, ,$*)) \
	    HANDOFF_SPEF=$(HANDOFF_OUT)/spef/entropy_encoder_$(lastword $(subst _, ,$*)).spef)
	@set -o pipefail; ports=$(HANDOFF_OUT)/facts/entropy_encoder_$*_ports.json; sdc=$(HANDOFF_OUT)/facts/entropy_encoder_$*.sdc; \
	    lib=$(HANDOFF_OUT)/lib/entropy_encoder_$*.lib; \
	    { $(HANDOFF_CHECK) clean-model $$lib && cp $$lib $(HANDOFF_OUT)/facts/entropy_encoder_$*_written.lib && \
	      $(HANDOFF_CHECK) liberty --reference plain $$lib $$ports $$sdc && \
	      $(HANDOFF_CHECK) derate-model $$lib $$ports && \
	      $(HANDOFF_CHECK) liberty $$lib $$ports $$sdc; } | tee $(HANDOFF_OUT)/checks/model_$*.log
	@touch $@

# Constraints of each mode at SS, as the flow reads them
# A model session leaves out the driving cells, which can move the port budgets'
# reference to another register, so each view comes from a session of its own.
$(HANDOFF_OUT)/sdc/%.sdc: $(HANDOFF_OUT)/checks/spef.done flow/handoff/model.tcl flow/scripts/corner_libraries.tcl $(GRADE) \
    $(wildcard flow/constraints/*.sdc)
	$(call handoff_session,sdc_$*,flow/handoff/model.tcl,HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_OUT) \
	    HANDOFF_MODE=$* HANDOFF_CORNER=SS HANDOFF_SPEF=$(HANDOFF_OUT)/spef/entropy_encoder_SS.spef HANDOFF_SDC_ONLY=1)

# Grade scripts
$(HANDOFF_OUT)/checks/grade.done: $(HANDOFF_OUT)/inputs.hash flow/grade/long_life.tcl $(GRADE)
	cp flow/grade/long_life.tcl $(HANDOFF_OUT)/grade/long_life.tcl
	cp $(GRADE) $(HANDOFF_OUT)/grade/long_life_values.tcl
	@touch $@

# Clock report from the project's clock check at each corner and mode
# The check exits with 1 when one of its items fails, which the report shows.
# A check that did not finish leaves no report line, and the report then fails.
$(HANDOFF_OUT)/clock/%/clock_check.log: $(HANDOFF_OUT)/checks/spef.done flow/checks/clock_check.tcl flow/scripts/corner_libraries.tcl $(GRADE)
	@mkdir -p $(HANDOFF_OUT)/clock/$*
	@echo "handoff: clock check $* ($$(date +%H:%M:%S))"
	@CHECK_ODB=$(HANDOFF_ODB) CHECK_CORNER=$(firstword $(subst _, ,$*)) CHECK_MODE=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
	    CHECK_SPEF=$(HANDOFF_OUT)/spef/entropy_encoder_$(if $(filter slow_%,$*),SS,FF).spef CHECK_OUT=$(HANDOFF_OUT)/clock/$* \
	    /usr/bin/time -f "%e %M" -o $(HANDOFF_OUT)/logs/clock_$*.time \
	    openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS) flow/checks/clock_check.tcl > $@.new 2>&1 || true
	@mv $@.new $@
	@read seconds kilobytes < <(tail -1 $(HANDOFF_OUT)/logs/clock_$*.time); \
	    echo "handoff: clock check $* done in $$seconds s, peak $$((kilobytes / 1024)) MB"

$(HANDOFF_OUT)/clock/clock_report.txt: $(foreach run,$(HANDOFF_CLOCK_RUNS),$(HANDOFF_OUT)/clock/$(run)/clock_check.log) \
    $(HANDOFF_OUT)/checks/views.done flow/handoff/clock_report.py
	$(PYTHON) flow/handoff/clock_report.py --limit $$(sed -n 's/^set grade_clock_transition //p' $(GRADE)) \
	    $(HANDOFF_OUT)/verilog/entropy_encoder.v $@ $(addprefix $(HANDOFF_OUT)/clock/,$(HANDOFF_CLOCK_RUNS))
