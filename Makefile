# Residual entropy encoder build

SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/entropy_encoder.toml
PYTHON ?= python3

.PHONY: all model-test unit-test cases bench coverage mutants verify early ci signoff scan-shift reset-x clean handoff

all: bench place

# Check the reference model
model-test:
	$(PYTHON) model/test_model.py

# Run the unit benches
unit-test:
	@for script in tests/unit/*/run.sh; do echo "== $$script"; bash $$script || exit 1; done

# Regenerate the testbench cases from the model
cases:
	$(PYTHON) tests/make_cases.py

# Run the top-level testbench through sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff_bench

# Measure the testbench's line and branch coverage of the RTL
coverage:
	signoff run $(CONFIG) --only lock,design,coverage --out build/signoff_coverage

# Run the mutants
mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff_mutants

include flow/flow.mk
include flow/handoff.mk

# Run the testbench, its coverage and the mutants in one sign-off run
verify:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(VERIFY_JOBS) --out build/signoff_verify

VERIFY_JOBS ?= 4

# Everything that CI runs
# With make -j2, the sign-off run of the testbench goes beside the flow.
ci: model-test unit-test verify pin-check

# Build the layout and run every sign-off check, then the project's own
# Every check runs, and the target fails at the end if any of them failed.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, to be committed.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
signoff: final
	@status=0; \
	echo "signoff: sign-off run ($$(date +%H:%M:%S))"; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff || status=1; \
	for check in clock-check design-check scan-en-paths scan-shift reset-x; do \
	    echo "signoff: $$check ($$(date +%H:%M:%S))"; \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	echo "signoff: done ($$(date +%H:%M:%S))"; \
	exit $$status

clean:
	rm -rf build/*

# Shift a pattern through every scan chain of the final netlist
NETLIST_DB ?= build/flow/results/asap7/entropy_encoder/base/6_final.odb

scan-shift:
	bash tests/netlist/scan_shift.sh $(NETLIST_DB)

# Check the control outputs after reset in four-state simulation
reset-x:
	bash tests/netlist/reset_x.sh $(NETLIST_DB)
