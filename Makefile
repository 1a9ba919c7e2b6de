# TCC block: build, checks and sign-off

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/tcc.toml

.PHONY: all test ci model-test cases-check front early-all signoff clean

all: place

include tools/tools.mk
include tools/verify.mk

# Model and generated cases
model-test:
	$(PYTHON) -m pytest -q model

cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	$(PYTHON) model/make_cases.py --output build/cases-check
	diff -r tests/cases build/cases-check

# Sign-off groups that need only the sources
front:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4

# What CI runs on every landing
TEST_STEPS := model-test cases-check front xcheck place check-floorplan scan-sim equivalence early

test: $(TEST_STEPS)
	@echo "ci: $(words $(TEST_STEPS)) passed, 0 failed"

ci: test

# Full sign-off from a clean build: our own checks, then the command. Every
# step runs even when an earlier one fails, and any failure fails the target.
# SIGNOFF_RUN_ARGS=--record writes the run's row into runs/signoff.csv.
SIGNOFF_RUN_ARGS ?=
signoff: route
	@status=0; \
	for step in check-floorplan check-clocks check-final xcheck; do \
		$(MAKE) --no-print-directory $$step || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(FINAL).odb || status=1; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_RUN_ARGS) || status=1; \
	exit $$status

clean:
	rm -rf build/*
