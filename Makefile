# Luffing-PMI build and check targets

SIGNOFF_CONFIG := signoff/luffing_pmi.toml
PYTHON ?= python3

# Six lanes come nearest the planned size (runs/synth-2.rst)
LANES ?= 6

.PHONY: all test test-function test-layout bench-probes cases bench check-lock signoff clean

all: test

# Test cases for the testbench (generated, committed)
cases:
	$(PYTHON) tests/generate_cases.py

# Testbench on RTL through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

check-lock:
	signoff lock

# CI: function checks, the bench's probe build, the own checks on their bad
# inputs, and the flow through global placement with the floorplan and scan
# check and the early sign-off of that database, side by side
test:
	$(MAKE) -j4 test-function bench-probes own-checks-selftest test-layout

# The bench with BENCH_PROBES, whose checks reach inside the design
bench-probes:
	$(PYTHON) tests/run_bench_probes.py --work build/bench_probes

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

test-layout: flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk

# Sign-off from a clean checkout: the whole flow to GDS for the base, the ECO
# revision from the base's final database, every signoff check of each
# revision in both modes, then the project's own checks on each. Every part
# always runs, and the target fails if any does. SIGNOFF_ARGS passes options
# to signoff run: '--record' after a change that moves the figures, '-j N' to
# leave cores to other work.
SIGNOFF_ARGS ?=
SIGNOFF_ECO_CONFIG := signoff/luffing_pmi_eco.toml
signoff: final eco-revision
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D work=$(FLOW_WORK) --out build/signoff/full $(SIGNOFF_ARGS) || status=1; \
	signoff run $(SIGNOFF_ECO_CONFIG) -D work=$(ECO_WORK) -D base=$(FLOW_RESULTS) --out build/signoff/eco \
	  $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_ODB=$(ECO_RESULTS)/6_final.odb \
	  CHECKS_SPEF=$(ECO_RESULTS)/6_final.spef CHECKS_WORK=$(ECO_WORK)/checks || status=1; \
	$(MAKE) --no-print-directory check-eco-revision || status=1; \
	exit $$status

clean:
	rm -rf build/*
