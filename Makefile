# =============================================================================
# Makefile : model, bench, flow and sign-off of pec_engine
# =============================================================================

SHELL       := /bin/bash
PYTHON      ?= python3
SIGNOFF     ?= signoff
CONFIG      := signoff/pec_engine.toml
JOBS        ?= 8

.PHONY: all test ci cases model-test bench bench-faults mutants coverage term-loop

all: test

# -----------------------------------------------------------------------------
# Model and vectors
# -----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# -----------------------------------------------------------------------------
# Bench and sign-off
# -----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff-bench

bench-faults:
	bash tb/faults/run.sh build/bench_faults

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff-mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff-coverage

# -----------------------------------------------------------------------------
# Physical flow
# -----------------------------------------------------------------------------

include flow/flow.mk
include eco/dosemax.mk
include base2/base2.mk

# -----------------------------------------------------------------------------
# Test command (CI)
# -----------------------------------------------------------------------------

test: ci

ci:
	bash scripts/ci.sh

term-loop:
	scripts/term_loop.sh build/term_loop

# -----------------------------------------------------------------------------
# Scan shift and four-state reset
# -----------------------------------------------------------------------------

.PHONY: scan-shift four-state

scan-shift: place
	bash scripts/scan_shift/run.sh build/scanx/shift

four-state:
	bash scripts/four_state/run.sh build/scanx/four_state/real

# -----------------------------------------------------------------------------
# Integration check of the hand-off views
# -----------------------------------------------------------------------------

.PHONY: views-check views-check-bad

# Eight copies at a top, from build/views alone
views-check:
	FLOW_HOME=$(FLOW_HOME) bash scripts/views_check/run.sh

# The same check on a copy of the views with one fault (BAD=pin or port),
# which passes only if the check fails on that fault
BAD ?= pin
views-check-bad:
	FLOW_HOME=$(FLOW_HOME) bash scripts/views_check/bad_views.sh $(BAD)
