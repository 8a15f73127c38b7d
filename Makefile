# Residual entropy encoder build

SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/entropy_encoder.toml
PYTHON ?= python3

.PHONY: all model-test unit-test cases bench coverage mutants early ci signoff clean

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

# Everything that CI runs
ci: model-test unit-test bench place-check

clean:
	rm -rf build/*
