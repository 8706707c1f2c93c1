SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG = signoff/qsmp.toml
NUM_CORES ?= 8
RESULTS = build/flow/results/asap7/qsmp/base

.PHONY: ci test bench function model-test cases-check unit formal place early check-floorplan cases signoff layout own-signoff clean

# CI
ci: test place early

test: model-test cases-check function unit formal

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(NUM_CORES)

model-test:
	$(PYTHON) -m pytest -q model/tests

# The committed cases must be what the generator writes today.
cases-check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r tests/cases build/cases --exclude=README.rst

cases:
	$(PYTHON) model/gen_cases.py

unit:
	tests/unit/run.sh

# The three surviving mutants, proven equivalent at their units' ports
formal:
	tests/formal/run.sh

# IMPLEMENTATION
place:
	$(MAKE) -C flow place NUM_CORES=$(NUM_CORES)

early:
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(RESULTS)/3_place.odb flow/config.mk

# HAND-OFF VIEWS
# GDS, abstract, timing models, netlists, SPEF and constraints from the
# final database, then read back and held to flat timing.
VIEWS ?= build/views
VIEWS_WORK ?= $(VIEWS)_work

.PHONY: views
views:
	$(PYTHON) scripts/build_views.py $(RESULTS) $(VIEWS) --work $(VIEWS_WORK)
	$(PYTHON) scripts/check_views.py $(RESULTS) $(VIEWS) --work $(VIEWS_WORK)

# SIGN-OFF
# The whole block from a clean checkout to GDS, then the hand-off views,
# signoff and the project's own scripts. All three always run, and any of
# them failing fails the target.
layout:
	$(MAKE) -C flow place NUM_CORES=$(NUM_CORES)
	$(MAKE) -C flow cts NUM_CORES=$(NUM_CORES)
	$(MAKE) -C flow route NUM_CORES=$(NUM_CORES)
	$(MAKE) -C flow final NUM_CORES=$(NUM_CORES)
	$(MAKE) -C flow hold_report

own-signoff:
	scripts/own_signoff.sh $(RESULTS) build/signoff/qsmp/bench

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: layout
	$(MAKE) views; status=$$?; \
	$(SIGNOFF) run $(CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	scripts/own_signoff.sh $(RESULTS) build/signoff/qsmp/bench || status=1; \
	exit $$status

clean:
	rm -rf build/*
