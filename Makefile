# Luffing-PMI build and check targets

SIGNOFF_CONFIG := signoff/luffing_pmi.toml
PYTHON ?= python3

.PHONY: all test cases bench check-lock early signoff clean

all: test

# Test cases for the testbench (generated, committed)
cases:
	$(PYTHON) tests/generate_cases.py

# Testbench on RTL through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

check-lock:
	signoff lock

include flow/flow.mk

clean:
	rm -rf build/*
