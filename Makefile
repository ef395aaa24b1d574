# ==========================================================================
# Makefile  Build, test and sign-off entry points of tieq
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON      ?= python3
SIGNOFF     ?= signoff
CONFIG      := signoff/tieq.toml
JOBS        ?= 8

.PHONY: help ci model-test vectors function signoff clean

help:
	@echo "make ci          checks that CI runs on every landing"
	@echo "make vectors     regenerate tests/cases from the reference model"
	@echo "make function    sign-off function checks (lock, design, bench, mutants)"
	@echo "make place       flow through global placement"
	@echo "make signoff     full rebuild to GDS, the whole sign-off run, own checks and views"
	@echo "make views       hand-off views of the final database (SPEF=... for sign-off's)"
	@echo "make views       hand-off views of the final database (DB=, SPEF=)"
	@echo "make views-check read the views back and compare them with the database"
	@echo "make marker-map  map of a router report (MARKERS=, DB=)"

# --------------------------------------------------------------------------
# Reference model and vectors
# --------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) model/gen_vectors.py

# --------------------------------------------------------------------------
# Sign-off checks on the sources
# --------------------------------------------------------------------------
FUNCTION_CHECKS ?= lock,design,bench

function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/function

include mk/own_checks.mk
include flow/flow.mk
include mk/views.mk
include mk/markers.mk

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------
FUNCTION_CI ?= lock,design,bench,coverage,mutants

# The function checks and the flow through global placement run side by
# side, the flow on eight threads and the checks on the cores left over.
CI_FLOW_THREADS    ?= 8
CI_FUNCTION_JOBS   ?= $(shell echo $$(( $(JOBS) > $(CI_FLOW_THREADS) + 2 ? $(JOBS) - $(CI_FLOW_THREADS) : 2 )))

ci: model-test
	mkdir -p build
	$(MAKE) function FUNCTION_CHECKS=$(FUNCTION_CI) JOBS=$(CI_FUNCTION_JOBS) \
	    > build/ci_function.log 2>&1 & function_pid=$$!; \
	flow=0; $(MAKE) place FLOW_THREADS=$(CI_FLOW_THREADS) || flow=1; \
	function=0; wait $$function_pid || function=1; \
	cat build/ci_function.log; \
	test $$function = 0 -a $$flow = 0
	$(MAKE) ci-flow
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early build/flow/place_global.odb --out build/signoff/early

# --------------------------------------------------------------------------
# Whole rebuild and sign-off (hours; outside CI)
# --------------------------------------------------------------------------
# The own checks run whatever the verdict, and a failure of either fails.
# The four simulations (single-threaded, about an hour one after another on
# route-tenth) run beside the sign-off run, OWN_JOBS at a time; the layout
# checks and views read sign-off's extraction and follow it.
OWN_JOBS ?= 4
signoff:
	$(MAKE) gds final-picture
	mkdir -p build/own
	status=0; \
	$(MAKE) -k -j $(OWN_JOBS) xprop xprop-netlist reset-phase reset-phase-netlist \
	    > build/own/function_checks.log 2>&1 & function_pid=$$!; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff/tieq || status=1; \
	$(MAKE) -k -j $(OWN_JOBS) own-layout-checks views views-check \
	    SPEF=build/signoff/tieq/parasitics/CORNER.spef || status=1; \
	wait $$function_pid || status=1; \
	cat build/own/function_checks.log; \
	exit $$status

clean:
	rm -rf build/*
